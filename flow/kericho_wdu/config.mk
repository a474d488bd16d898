# ORFS configuration of the top level kericho_wdu

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW_DIR := $(PROJECT_ROOT)/flow/kericho_wdu
SLICE_ABSTRACT ?= $(PROJECT_ROOT)/build/slice_abstract

export KERICHO_ROOT = $(PROJECT_ROOT)
export PLATFORM = asap7
export DESIGN_NAME = kericho_wdu
export DESIGN_NICKNAME = kericho_wdu

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/wdu_pkg.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/kericho_wdu.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The slice is a hardened block: synthesis sees its Liberty cell only, never its RTL.
export SYNTH_BLACKBOXES = wdu_slice
export ADDITIONAL_LEFS = $(SLICE_ABSTRACT)/wdu_slice.lef
export ADDITIONAL_LIBS = $(SLICE_ABSTRACT)/wdu_slice_slow.lib

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/wdu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/wdu_slice_fast.lib

# Floorplan
# floorplan.tcl replaces this estimate with the outline derived from the slice abstract.
export DIE_AREA = 0 0 664 302
export CORE_AREA = 0 0 664 302
export TOP_COLUMN_WIDTH = 30
export SLICE_CHANNEL = 10
export EAST_MARGIN = 20
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
# Reset synchronizers keep their asynchronous reset, which no scan flop has; test_mode bypasses them.
export SCAN_KEEP_INSTANCES = u_reset_control.u_core_sync.* u_reset_control.u_ring_sync.*
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
# Vertical straps of the grid (width, spacing between the rails, pitch, offset in um), read by
# pdn.tcl and by floorplan.tcl, whose south edge pins keep clear of them
export TOP_M5_STRAPS = 0.12 0.072 5.4 2.46
export TOP_M7_STRAPS = 0.544 4.856 10.8 2.0

# Placement
export PLACE_DENSITY = 0.55
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_report.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
# Port buffers: left to itself buffer_ports takes the hold delay cell HB3xp67,
# which then stood on every port path of the second pass.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Global route: wires over 120 um buffered and slew repaired again after the
# hold repair (global_route.tcl).
# Detailed routing starts with the H-tree's vertical trunk moved from M5 to
# M7 in the global routing guides (trunk_guides.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/trunk_guides.tcl

# Detailed routing stops after 12 iterations: on the first top route the markers
# stayed between 136 and 107 from the 6th to the 15th, at 2.5 minutes an iteration.
export DETAILED_ROUTE_END_ITERATION = 12

# Repair margins
export HOLD_SLACK_MARGIN = 10

# Final layout: the slice GDS is merged in; the kit ships none for the SRAMs inside it
export ADDITIONAL_GDS = $(SLICE_ABSTRACT)/wdu_slice.gds
export GDS_ALLOW_EMPTY = fakeram_.*

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final.tcl

# Clock tree
# cts.tcl builds the H-tree to the slice taps and hands the tree builder only the nets below
# the top logic's tap and the ring clock. post_cts.tcl trims the taps and repairs setup once
# the port budgets follow the built tree.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export KERICHO_SDC = $(PROJECT_ROOT)/constraints/kericho_wdu.sdc
# The SDC leaves the test controls free for the flow's repairs
export KERICHO_FLOW = 1
