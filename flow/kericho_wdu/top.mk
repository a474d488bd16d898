# Top level kericho_wdu: slice views, then the top's own flow

KERICHO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK := $(KERICHO_ROOT)/build/kericho_wdu
TOP_VARIANT ?= base
TOP_RESULTS := $(TOP_WORK)/results/asap7/kericho_wdu/$(TOP_VARIANT)
TOP_LOGS := $(TOP_WORK)/logs/asap7/kericho_wdu/$(TOP_VARIANT)
TOP_FLOW := $(KERICHO_ROOT)/flow/kericho_wdu
TOP_STAMPS := $(STAMPS)/kericho_wdu_$(TOP_VARIANT)
SLICE_ABSTRACT := $(KERICHO_ROOT)/build/slice_abstract
SLICE_RESULTS ?= $(KERICHO_ROOT)/build/wdu_slice/results/asap7/wdu_slice/base
SLICE_DB ?= $(firstword $(wildcard $(addprefix $(SLICE_RESULTS)/,6_final.odb 4_cts.odb 3_place.odb 2_floorplan.odb)))
SLICE_VIEWS := $(addprefix $(SLICE_ABSTRACT)/,wdu_slice.lef wdu_slice_slow.lib wdu_slice_typical.lib wdu_slice_fast.lib)
SLICE_GDS := $(SLICE_ABSTRACT)/wdu_slice.gds
TOP_SOURCES := $(KERICHO_ROOT)/rtl/wdu_pkg.sv $(sort $(wildcard $(KERICHO_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(KERICHO_ROOT)/rtl/top/*.sv))

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
# DFFHQx4 has no scan twin, and scan flops are swapped in after synthesis.
TOP_DONT_USE := $(ASAP7_DONT_USE)
# The top runs on 14 threads, most of the machine, because it follows the
# slice and nothing else runs beside its routing. The results depend on the
# thread count, so it is pinned.
TOP_CORES ?= 14
TOP_ORFS := mkdir -p $(TOP_WORK) && cd $(TOP_WORK) && \
  $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
  SLICE_ABSTRACT=$(SLICE_ABSTRACT) NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_IMAGE_LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(SLICE_ABSTRACT)/wdu_slice.lef

.PHONY: top-abstract top-synth top-floorplan top-place top-early

# Slice views, each Liberty view written in a session of its own with one corner loaded
top-abstract:
	@test -n "$(SLICE_DB)" || { echo "top-abstract: no slice floorplan or placement under $(SLICE_RESULTS)"; exit 1; }
	$(STAGE) --stamp $(TOP_STAMPS)/slice_views --outputs $(SLICE_VIEWS) \
	  --inputs $(SLICE_DB) $(KERICHO_ROOT)/constraints/wdu_slice.sdc $(KERICHO_ROOT)/flow/common/abstract.tcl \
	  --run "cd $(KERICHO_ROOT) && for corner in slow typical fast; do \
	  KERICHO_FLOW=1 ABSTRACT_DB=$(SLICE_DB) ABSTRACT_SDC=$(KERICHO_ROOT)/constraints/wdu_slice.sdc ABSTRACT_CELL=wdu_slice \
	  ABSTRACT_CORNER=\$$corner ABSTRACT_DIR=$(SLICE_ABSTRACT) \
	  ABSTRACT_LIBS='$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib' \
	  openroad -exit -no_init -threads 4 $(KERICHO_ROOT)/flow/common/abstract.tcl || exit 1; done"

# ORFS steps by name, outside the staged sequence, for a trial in a variant
.PHONY: top-steps
top-steps:
	$(TOP_ORFS) $(STEPS)

# Top flow
# OpenSTA only warns about a constraint that matches nothing, so the first step
# that reads the SDC is searched for those warnings.
top-synth: top-abstract
	$(STAGE) --stamp $(TOP_STAMPS)/synth --outputs $(TOP_RESULTS)/1_synth.odb \
	  --inputs $(TOP_STAMPS)/slice_views $(TOP_SOURCES) $(KERICHO_ROOT)/constraints/kericho_wdu.sdc $(TOP_FLOW)/config.mk \
	  --run "$(TOP_ORFS) clean_synth && $(TOP_ORFS) synth"
	@! grep -E 'STA-(0349|0351|0353|0361|0363|0366|0471|0473)' $(TOP_LOGS)/1_synth.log || \
	  { echo "kericho_wdu: a constraint matches nothing"; exit 1; }

top-floorplan: top-synth
	$(STAGE) --stamp $(TOP_STAMPS)/floorplan --outputs $(TOP_RESULTS)/2_floorplan.odb \
	  --inputs $(TOP_STAMPS)/synth $(TOP_FLOW)/config.mk $(addprefix $(TOP_FLOW)/,floorplan.tcl macro_place.tcl pdn.tcl) \
	  $(KERICHO_ROOT)/flow/common/scan_swap.tcl \
	  --run "$(TOP_ORFS) clean_floorplan && $(TOP_ORFS) do-floorplan"

top-place: top-floorplan
	$(STAGE) --stamp $(TOP_STAMPS)/place --outputs $(TOP_RESULTS)/3_place.odb \
	  --inputs $(TOP_STAMPS)/floorplan $(TOP_FLOW)/config.mk $(addprefix $(TOP_FLOW)/,global_place.tcl port_buffers.tcl scan_stitch.tcl place_report.tcl \
	  place_image.py) $(KERICHO_ROOT)/flow/common/scan_chains.tcl $(KERICHO_ROOT)/flow/common/scan_enable_tree.tcl \
	  --run "$(TOP_ORFS) clean_place && $(TOP_ORFS) do-place && \
	  $(PYTHON_EXE) $(TOP_FLOW)/place_image.py $(TOP_RESULTS)/3_place.def \
	  $(TOP_WORK)/kericho_wdu_placed.png $(addprefix --lef ,$(TOP_IMAGE_LEFS))"

# Constraints of every mode on the synthesized netlist
top-early: top-synth
	cd $(KERICHO_ROOT) && signoff run signoff/kericho_wdu.toml -j 4 --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out build/signoff_early_top

# Clock tree, then the slice clock arrivals from the tree, reported at FF and
# held to the limit at SS
.PHONY: top-cts top-taps

TAP_CHECK = $(TOP_ORFS) run RUN_SCRIPT=$(KERICHO_ROOT)/scripts/tap_arrivals.tcl \
  TAP_DB=$(TOP_RESULTS)/4_cts.odb TAP_SDC=$(TOP_RESULTS)/4_cts.sdc

top-cts: top-place
	$(STAGE) --stamp $(TOP_STAMPS)/cts --outputs $(TOP_RESULTS)/4_cts.odb \
	  --inputs $(TOP_STAMPS)/place $(TOP_FLOW)/config.mk $(addprefix $(TOP_FLOW)/,cts.tcl htree.tcl post_cts.tcl) \
	  $(KERICHO_ROOT)/scripts/tap_arrivals.tcl $(KERICHO_ROOT)/flow/common/clock_gates.tcl \
	  --run "$(TOP_ORFS) clean_cts && $(TOP_ORFS) do-cts && \
	  $(TAP_CHECK) TAP_CORNER=fast RUN_LOG_NAME_STEM=tap_arrivals_fast && \
	  $(TAP_CHECK) TAP_CORNER=slow RUN_LOG_NAME_STEM=tap_arrivals_slow"

top-taps:
	$(TAP_CHECK) TAP_CORNER=fast RUN_LOG_NAME_STEM=tap_arrivals_fast
	$(TAP_CHECK) TAP_CORNER=slow RUN_LOG_NAME_STEM=tap_arrivals_slow

# Routing and layout
.PHONY: top-route top-final

top-route: top-cts
	$(STAGE) --stamp $(TOP_STAMPS)/route --outputs $(TOP_RESULTS)/5_route.odb \
	  --inputs $(TOP_STAMPS)/cts $(TOP_FLOW)/config.mk $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/trunk_guides.tcl \
	  --run "$(TOP_ORFS) clean_route && $(TOP_ORFS) SKIP_REPORT_METRICS=1 do-route"

# Delay cells at the hold misses that the routed clocks leave. The stage
# reads the router's filled database and writes the one the final stage reads.
.PHONY: top-hold-eco
top-hold-eco: top-route
	$(STAGE) --stamp $(TOP_STAMPS)/hold_eco \
	  --outputs $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/hold_eco/report.txt \
	  --inputs $(TOP_STAMPS)/route $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_FLOW)/config.mk \
	  $(KERICHO_ROOT)/constraints/kericho_wdu.sdc $(TOP_FLOW)/hold_eco.tcl $(TOP_FLOW)/hold_eco_table.tcl \
	  $(addprefix $(KERICHO_ROOT)/,scripts/hold_eco.py scripts/vt_swap.py flow/common/vt_swap.tcl \
	  flow/common/route_changed_nets.tcl flow/common/window_markers.tcl flow/common/route_again.tcl \
	  scripts/check_held_wires.py flow/common/extract_copy.tcl) \
	  --run "$(TOP_ORFS) SKIP_REPORT_METRICS=1 HOLD_ECO_SLICE_VIEWS=$(SLICE_ABSTRACT) \
	  run RUN_SCRIPT=$(TOP_FLOW)/hold_eco.tcl RUN_LOG_NAME_STEM=5_4_hold_eco"

top-final: top-hold-eco
	$(STAGE) --stamp $(TOP_STAMPS)/final --outputs $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds \
	  --inputs $(TOP_STAMPS)/hold_eco $(TOP_FLOW)/config.mk $(TOP_FLOW)/final.tcl $(TOP_FLOW)/layer_rc.tcl $(SLICE_RESULTS)/6_final.gds \
	  $(addprefix $(KERICHO_ROOT)/,flow/common/vt_eco.tcl flow/common/vt_swap.tcl flow/common/extract_copy.tcl scripts/vt_swap.py) \
	  --run "mkdir -p $(SLICE_ABSTRACT) && cp $(SLICE_RESULTS)/6_final.gds $(SLICE_GDS) && \
	  $(TOP_ORFS) clean_finish && $(TOP_ORFS) SKIP_REPORT_METRICS=1 do-finish && $(TOP_ORFS) do-gds"

# Bump feed points for the top's IR analysis: 16 um pads on a 50 um grid for each rail.
# They are written into the [power] table of signoff/kericho_wdu.toml, between its marker lines.
.PHONY: bump-sources
bump-sources:
	BUMP_DB=$(TOP_RESULTS)/2_floorplan.odb BUMP_PITCH=50 BUMP_PAD=16 BUMP_OUT=$(TOP_WORK)/bumps.toml \
	  openroad -exit -no_init -no_splash $(KERICHO_ROOT)/scripts/bump_sources.tcl
	$(PYTHON_EXE) -c "import re,sys; p='$(KERICHO_ROOT)/signoff/kericho_wdu.toml'; t=open(p).read(); \
	  b=open('$(TOP_WORK)/bumps.toml').read().strip(); \
	  n=re.subn(r'(# bumps begin[^\n]*\n).*?(# bumps end)', lambda m: m.group(1)+b+'\n'+m.group(2), t, flags=re.S); \
	  sys.exit('bump-sources: no marker lines in '+p) if n[1]!=1 else open(p,'w').write(n[0])"

# Detailed routing alone, on the global routing that top-route left
.PHONY: top-detail-route
top-detail-route:
	@test -f $(TOP_RESULTS)/5_1_grt.odb || { echo "top-detail-route: no global routing, run make top-route first"; exit 1; }
	$(TOP_ORFS) SKIP_REPORT_METRICS=1 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Supply pins of cells added without global_connect, joined on the final database
.PHONY: top-supply-connect
top-supply-connect:
	TOP_DB=$(TOP_RESULTS)/6_final.odb openroad -exit -no_init -no_splash $(TOP_FLOW)/supply_connect.tcl

# The top grid of PDN_TCL built again on the final database, for an IR trial
.PHONY: top-pdn-trial
top-pdn-trial:
	TRIAL_DB=$(TOP_RESULTS)/6_final.odb TRIAL_OUT=$(TOP_RESULTS)/6_final_pdn_trial.odb \
	  PDN_TCL=$(or $(TRIAL_PDN),$(TOP_FLOW)/pdn.tcl) \
	  openroad -exit -no_init -no_splash -threads 4 $(KERICHO_ROOT)/scripts/pdn_trial.tcl
