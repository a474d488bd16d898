# Top level kericho_wdu: slice abstract, synthesis, floorplan, placement and early sign-off

KERICHO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK := $(KERICHO_ROOT)/build/kericho_wdu
TOP_RESULTS := $(TOP_WORK)/results/asap7/kericho_wdu/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/kericho_wdu/base
SLICE_ABSTRACT := $(KERICHO_ROOT)/build/slice_abstract
SLICE_RESULTS ?= $(KERICHO_ROOT)/build/wdu_slice/results/asap7/wdu_slice/base
SLICE_DB ?= $(firstword $(wildcard $(addprefix $(SLICE_RESULTS)/,6_final.odb 4_cts.odb 3_place.odb 2_floorplan.odb)))
SLICE_VIEWS := $(addprefix $(SLICE_ABSTRACT)/,wdu_slice.lef wdu_slice_slow.lib wdu_slice_typical.lib wdu_slice_fast.lib)
SLICE_GDS := $(SLICE_ABSTRACT)/wdu_slice.gds

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
# DFFHQx4 has no scan twin, and scan flops are swapped in after synthesis.
TOP_DONT_USE := $(ASAP7_DONT_USE)
NUM_CORES ?= 4
TOP_ORFS := mkdir -p $(TOP_WORK) && cd $(TOP_WORK) && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(KERICHO_ROOT)/flow/kericho_wdu/config.mk WORK_HOME=$(TOP_WORK) \
  SLICE_ABSTRACT=$(SLICE_ABSTRACT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_IMAGE_LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(SLICE_ABSTRACT)/wdu_slice.lef

.PHONY: top-abstract top-synth top-floorplan top-place top-early

# Slice views
# Each Liberty view is written in a session of its own with one corner loaded.
top-abstract: $(SLICE_VIEWS)

$(SLICE_VIEWS) &: $(SLICE_DB) $(KERICHO_ROOT)/constraints/wdu_slice.sdc
	@test -n "$(SLICE_DB)" || { echo "top-abstract: no slice floorplan or placement under $(SLICE_RESULTS)"; exit 1; }
	cd $(KERICHO_ROOT) && for corner in slow typical fast; do \
	  ABSTRACT_DB=$(SLICE_DB) ABSTRACT_SDC=$(KERICHO_ROOT)/constraints/wdu_slice.sdc ABSTRACT_CELL=wdu_slice \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(SLICE_ABSTRACT) \
	  ABSTRACT_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib" \
	  openroad -exit -no_init -threads 4 $(KERICHO_ROOT)/flow/common/abstract.tcl || exit 1; \
	done

# The slice layout that the top's GDS merges
$(SLICE_GDS): $(SLICE_RESULTS)/6_final.gds
	mkdir -p $(SLICE_ABSTRACT)
	cp $< $@

# Top flow
# OpenSTA only warns about a constraint that matches nothing, so the first step
# that reads the SDC is searched for those warnings.
top-synth: $(SLICE_VIEWS)
	$(TOP_ORFS) synth
	@! grep -E 'STA-(0349|0351|0353|0361|0363|0366|0471|0473)' $(TOP_LOGS)/1_synth.log || \
	  { echo "kericho_wdu: a constraint matches nothing"; exit 1; }

# ORFS does not track the hook scripts, so these stages always start afresh.
top-floorplan: top-synth
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) place
	$(PYTHON_EXE) $(KERICHO_ROOT)/flow/kericho_wdu/place_image.py $(TOP_RESULTS)/3_place.def \
	  $(TOP_WORK)/kericho_wdu_placed.png $(addprefix --lef ,$(TOP_IMAGE_LEFS))

# Constraints of every mode on the synthesized netlist
top-early: top-synth
	cd $(KERICHO_ROOT) && signoff run signoff/kericho_wdu.toml -j 4 --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out build/signoff_early_top

# Clock tree
# ORFS would rebuild every stage whose inputs are newer than the placement, so the tree step
# runs through its do- target on the placement that top-place left.
.PHONY: top-cts top-taps

top-cts:
	@test -f $(TOP_RESULTS)/3_place.odb || { echo "top-cts: no placement, run make top-place first"; exit 1; }
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts
	$(MAKE) --no-print-directory -f $(KERICHO_ROOT)/Makefile -C $(KERICHO_ROOT) top-taps

# Slice clock arrivals from the tree, reported at FF and held to the limit at SS
TAP_CHECK = $(TOP_ORFS) run RUN_SCRIPT=$(KERICHO_ROOT)/scripts/tap_arrivals.tcl \
  TAP_DB=$(TOP_RESULTS)/4_cts.odb TAP_SDC=$(TOP_RESULTS)/4_cts.sdc

top-taps:
	$(TAP_CHECK) TAP_CORNER=fast RUN_LOG_NAME_STEM=tap_arrivals_fast
	$(TAP_CHECK) TAP_CORNER=slow RUN_LOG_NAME_STEM=tap_arrivals_slow

# Routing and layout
# Like the tree step, these run through their do- targets on the stage before.
.PHONY: top-route top-final

top-route:
	@test -f $(TOP_RESULTS)/4_cts.odb || { echo "top-route: no clock tree, run make top-cts first"; exit 1; }
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) SKIP_REPORT_METRICS=1 do-route

top-final: $(SLICE_GDS)
	@test -f $(TOP_RESULTS)/5_route.odb || { echo "top-final: no routing, run make top-route first"; exit 1; }
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) SKIP_REPORT_METRICS=1 do-finish
	$(TOP_ORFS) do-gds

# Bump feed points for the top's IR analysis, on a 50 um grid for each rail.
# They are written into the [power] table of signoff/kericho_wdu.toml, between its marker lines.
.PHONY: bump-sources
bump-sources:
	BUMP_DB=$(TOP_RESULTS)/2_floorplan.odb BUMP_PITCH=50 BUMP_OUT=$(TOP_WORK)/bumps.toml \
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
	TOP_DB=$(TOP_RESULTS)/6_final.odb openroad -exit -no_init -no_splash $(KERICHO_ROOT)/flow/kericho_wdu/supply_connect.tcl
