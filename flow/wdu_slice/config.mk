# ORFS configuration of the decode slice wdu_slice on ASAP7

export SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export SLICE_FLOW_DIR = $(SLICE_ROOT)/flow/wdu_slice

export PLATFORM = asap7
export DESIGN_NAME = wdu_slice
export DESIGN_NICKNAME = wdu_slice

# Sources as listed in the design file
export VERILOG_FILES = $(addprefix $(SLICE_ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(SLICE_ROOT)/designs/wdu_slice.json'))['files']))"))
export SDC_FILE = $(SLICE_ROOT)/constraints/wdu_slice.sdc
# The SDC leaves the test controls free for the flow's repairs
export KERICHO_FLOW = 1
export SYNTH_HDL_FRONTEND = slang

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners: SS for setup, FF for hold; the SRAMs have one typical view
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis for 1 GHz at SS. The stock adder map and RVT-first mapping leave
# the multipliers well short of the period at this size, so no adder map,
# no ABC inside synth, and LVT first (it also gives the flops and the
# clock buffers). DONT_USE_CELLS is set on make's command line because the
# platform overwrites it.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan: 52% of the core holds about 4,440 um2 of cells (scan flops,
# ties and taps in) and 7,022 um2 of SRAMs
export DIE_AREA = 0 0 153.36 153.36
export CORE_AREA = 2.16 2.16 151.2 151.2
export IO_CONSTRAINTS = $(SLICE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/post_floorplan.tcl
# Flops that keep no scan (reset synchronizers), by instance pattern: none
export SCAN_KEEP_INSTANCES =
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(SLICE_ROOT)/flow/common/macro_check.tcl
export SLICE_CHANNEL_TRACK_USE = 0.65
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW_DIR)/supply_check.tcl

# Routing layers: the slice stays on M1 to M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement: hop registers fixed beside their pins first
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW_DIR)/hop_registers.tcl
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.60
# Port buffers: BUFx4. Left to itself the placer chose the hold cell HB3xp67
# for them, and the third pass's hop outputs then missed setup by 118 ps at
# SS (172 ps in the buffer alone). Setup repair does not remove buffers, so
# that the port buffers stay: with both settings a trial of the third pass
# met output setup and the scan enable's setup (runs/third_pass.rst).
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
export SKIP_BUFFER_REMOVAL = 1

# Floorplan check (scripts/check_floorplan.tcl)
export SLICE_UTILIZATION = 52
export SLICE_UTILIZATION_TOLERANCE = 3

# Clock tree: an SLVT BUFx12f tree with the SRAMs hung on it afterwards, ahead
# of the registers. Timing is repaired in the POST hook, once the SDC has
# been read again against the built tree. Clusters of 20 flops within 30 um
# gave 224 ps of mean insertion at SS, against 285 ps with the LVT BUFx12 and
# the default clustering.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export SLICE_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export SLICE_SRAM_LEAD_PS = 35
export SLICE_SDC_FILE = $(SLICE_ROOT)/constraints/wdu_slice.sdc
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10


# Global route: more of each layer for the SRAM channels, and the run goes
# on to detailed routing with whatever overflow is left
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 10
# Setup and hold are repaired once more on the global routes
# (global_route.tcl).
export SKIP_INCREMENTAL_REPAIR = 0
# ASAP7 has no antenna rules. With overflow left, the antenna step also drops
# the global routes, so it is skipped.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Final: the kit ships no layout for the SRAMs
export GDS_ALLOW_EMPTY = fakeram_.*
