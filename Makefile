# Kericho-WDU build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# It bars the weak xp cells but keeps the HB delay cells, which hold repair
# needs: with plain buffers the slice took 6,189 of them (9.2% of its cell
# area) against 2,759 (6.0%). DFFHQx4 has no scan twin.
ASAP7_WEAK_CELLS := $(shell grep -ho '^MACRO [A-Za-z0-9]*xp[0-9]*_ASAP7' \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef | grep -v '^MACRO HB' | \
  sed 's/^MACRO \(.*\)/\1*/' | sort -u)
ASAP7_DONT_USE = *x1p*_ASAP7* $(ASAP7_WEAK_CELLS) SDF* ICG* DFFHQx4_ASAP7*

# Decode slice
SLICE_WORK = $(CURDIR)/build/wdu_slice
SLICE_VARIANT ?= base
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/wdu_slice/$(SLICE_VARIANT)
SLICE_LOGS = $(SLICE_WORK)/logs/asap7/wdu_slice/$(SLICE_VARIANT)
SLICE_ORFS = mkdir -p $(SLICE_WORK) && cd $(SLICE_WORK) && \
  $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/wdu_slice/config.mk WORK_HOME=$(SLICE_WORK) \
  NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(SLICE_VARIANT) DONT_USE_CELLS='$(ASAP7_DONT_USE)' $(SLICE_ARGS)

# Stages run again only when the content of their inputs changes. ORFS itself
# goes by file dates, so each stage is cleaned and run through its do- target.
STAGE = python3 $(CURDIR)/scripts/stage.py
STAMPS = $(CURDIR)/build/stamps
SLICE_STAMPS = $(STAMPS)/wdu_slice_$(SLICE_VARIANT)
SLICE_FLOW = flow/wdu_slice
SLICE_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/wdu_slice.json'))['files']))")

.PHONY: slice-synth slice-floorplan slice-steps slice-place slice-check early slice-ci slice-clean

# OpenSTA only warns about a constraint that matches nothing, so the first
# step that reads the SDC is searched for those warnings.
slice-synth:
	$(STAGE) --stamp $(SLICE_STAMPS)/synth --outputs $(SLICE_RESULTS)/1_synth.odb \
	  --inputs $(SLICE_SOURCES) designs/wdu_slice.json constraints/wdu_slice.sdc $(SLICE_FLOW)/config.mk \
	  --run "$(SLICE_ORFS) clean_synth && $(SLICE_ORFS) synth"
	@! grep -E 'STA-(0349|0351|0353|0361|0363|0366|0471)' $(SLICE_LOGS)/1_synth.log || \
	  { echo "wdu_slice: a constraint matches nothing"; exit 1; }

slice-floorplan: slice-synth
	$(STAGE) --stamp $(SLICE_STAMPS)/floorplan --outputs $(SLICE_RESULTS)/2_floorplan.odb \
	  --inputs $(SLICE_STAMPS)/synth $(SLICE_FLOW)/config.mk $(addprefix $(SLICE_FLOW)/,post_floorplan.tcl \
	  macros.tcl sram_plan.tcl pins.tcl pdn.tcl supply_check.tcl) \
	  $(addprefix flow/common/,scan_swap.tcl constraint_check.tcl macro_check.tcl) \
	  --run "$(SLICE_ORFS) clean_floorplan && $(SLICE_ORFS) do-floorplan"

# ORFS steps by name, outside the staged sequence, for a trial in a variant
slice-steps:
	$(SLICE_ORFS) $(SLICE_LATE) $(STEPS)

slice-place: slice-floorplan
	$(STAGE) --stamp $(SLICE_STAMPS)/place --outputs $(SLICE_RESULTS)/3_place.odb \
	  --inputs $(SLICE_STAMPS)/floorplan $(SLICE_FLOW)/config.mk $(addprefix $(SLICE_FLOW)/,hop_registers.tcl \
	  scan_stitch.tcl) flow/common/scan_chains.tcl flow/common/scan_enable_tree.tcl \
	  --run "$(SLICE_ORFS) clean_place && $(SLICE_ORFS) do-place"

slice-check: slice-place
	SLICE_DB=$(SLICE_RESULTS)/3_place.odb SLICE_CONFIG=flow/wdu_slice/config.mk \
	  openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl

early: slice-place
	signoff run signoff/wdu_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/signoff_early_slice

# Constraints, floorplan and scan of the placed slice, as CI runs them
slice-ci: slice-check early

slice-clean:
	rm -rf $(SLICE_WORK)/logs $(SLICE_WORK)/objects $(SLICE_WORK)/reports $(SLICE_WORK)/results

# Top level
include flow/kericho_wdu/top.mk

# Checks of every landing (.ci/run)
.PHONY: ci
ci:
	scripts/ci.sh

# Slice clock tree, routing and layout, after placement
.PHONY: slice-slew slice-cts slice-grt slice-route slice-hop slice-final slice-signoff

# The test-mode input gates the clock ahead of the registers that the port
# budgets refer to, and the stock metric reports never end on such paths once
# the tree is built, so these stages skip them.
SLICE_LATE = SKIP_REPORT_METRICS=1

slice-cts: slice-place
	$(STAGE) --stamp $(SLICE_STAMPS)/cts --outputs $(SLICE_RESULTS)/4_cts.odb \
	  --inputs $(SLICE_STAMPS)/place $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/cts.tcl $(SLICE_FLOW)/post_cts.tcl \
	  flow/common/clock_gates.tcl \
	  --run "$(SLICE_ORFS) clean_cts && $(SLICE_ORFS) $(SLICE_LATE) do-cts"

# Global routing alone, to judge a change before detailed routing
slice-grt:
	$(SLICE_ORFS) $(SLICE_LATE) do-grt

slice-route: slice-cts
	$(STAGE) --stamp $(SLICE_STAMPS)/route --outputs $(SLICE_RESULTS)/5_route.odb \
	  --inputs $(SLICE_STAMPS)/cts $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/global_route.tcl \
	  --run "$(SLICE_ORFS) clean_route && $(SLICE_ORFS) $(SLICE_LATE) do-route"

# Hop input delay cells chosen on the extracted routes. The stage reads the
# router's filled database and writes the one the final stage reads.
HOP_MARGINS = HOP_HOLD_MARGIN=4 HOP_SETUP_MARGIN=4 HOP_REROUTE_MARGIN=3 HOP_ROUTE_ITERATIONS=20

slice-hop: slice-route
	$(STAGE) --stamp $(SLICE_STAMPS)/hop --outputs $(SLICE_RESULTS)/hop_inputs/summary.txt \
	  --inputs $(SLICE_STAMPS)/route $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/hop_inputs.tcl $(SLICE_FLOW)/hop_table.tcl $(SLICE_FLOW)/hop_extract.tcl \
	  scripts/hop_choice.py flow/common/route_again.tcl \
	  --run "$(SLICE_ORFS) $(SLICE_LATE) $(HOP_MARGINS) run RUN_SCRIPT=$(CURDIR)/$(SLICE_FLOW)/hop_inputs.tcl \
	  RUN_LOG_NAME_STEM=5_4_hop_inputs"

# Repeaters on the few long nets whose routes came out within 10% of the
# slew limit. The stage reads the hop stage's last database and writes the
# one the final stage reads.
slice-slew: slice-hop
	$(STAGE) --stamp $(SLICE_STAMPS)/slew --outputs $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/slew_eco/report.txt \
	  --inputs $(SLICE_STAMPS)/hop $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/slew_eco.tcl \
	  scripts/slew_eco.py scripts/vt_swap.py flow/common/vt_swap.tcl flow/common/extract_copy.tcl \
	  flow/common/route_again.tcl constraints/wdu_slice.sdc \
	  --run "$(SLICE_ORFS) $(SLICE_LATE) run RUN_SCRIPT=$(CURDIR)/$(SLICE_FLOW)/slew_eco.tcl \
	  RUN_LOG_NAME_STEM=5_5_slew_eco"

# The final stage's threshold-voltage repair is its own hook, so that adding
# it left the earlier stages as they were.
slice-final: slice-slew
	$(STAGE) --stamp $(SLICE_STAMPS)/final --outputs $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds \
	  --inputs $(SLICE_STAMPS)/slew $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/final.tcl \
	  flow/common/vt_eco.tcl flow/common/vt_swap.tcl flow/common/extract_copy.tcl scripts/vt_swap.py \
	  --run "$(SLICE_ORFS) clean_finish && $(SLICE_ORFS) $(SLICE_LATE) PRE_FINAL_REPORT_TCL=$(CURDIR)/$(SLICE_FLOW)/final.tcl \
	  do-finish && $(SLICE_ORFS) do-gds"

slice-signoff: slice-final
	signoff run signoff/wdu_slice.toml -j 8 --out build/signoff_slice_full

# Scan shift simulation of the placed slice, as CI runs it
.PHONY: slice-scan
slice-scan: slice-place
	mkdir -p build/scan_ci
	ODB=$(SLICE_RESULTS)/3_place.odb VERILOG=build/scan_ci/wdu_slice_placed.v \
	  openroad -exit -no_init -no_splash scripts/export_netlist.tcl
	python3 scripts/scan_shift.py --netlist build/scan_ci/wdu_slice_placed.v --top wdu_slice \
	  --clock core_clk --hold chain_in_rst=0 --build build/scan_ci/wdu_slice

# Hand-off views of both levels: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC
HANDOFF = $(CURDIR)/build/handoff
TOP_VIEWS = $(HANDOFF)/kericho_wdu

.PHONY: all handoff top-views signoff
.DEFAULT_GOAL := handoff
all: handoff

handoff:
	$(MAKE) --no-print-directory slice-final
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory handoff-views

# The views alone, from the final databases of both levels
.PHONY: handoff-views
handoff-views: top-views
	mkdir -p $(HANDOFF)/wdu_slice
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/wdu_slice/wdu_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/wdu_slice/wdu_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/wdu_slice/wdu_slice.spef
	cp constraints/wdu_slice.sdc $(HANDOFF)/wdu_slice/wdu_slice.sdc
	cp build/slice_abstract/wdu_slice.lef build/slice_abstract/wdu_slice_*.lib $(HANDOFF)/wdu_slice/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/kericho_wdu.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/kericho_wdu.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/kericho_wdu.spef
	# The kit ships LEF and Liberty for its fakeram SRAMs but no layout, so
	# their cells are referenced and empty in every GDS of the flow.
	$(PYTHON_EXE) scripts/check_merged_gds.py $(TOP_VIEWS)/kericho_wdu.gds \
	  --no-layout fakeram_256x128 --no-layout fakeram_256x64 > $(TOP_VIEWS)/merged_gds_check.txt || \
	  { cat $(TOP_VIEWS)/merged_gds_check.txt; exit 1; }
	PIN_DB=$(TOP_RESULTS)/6_final.odb PIN_OUT=$(TOP_VIEWS)/pins.rst \
	  openroad -exit -no_init -no_splash scripts/pin_table.tcl
	# Flat timing of the assembly, full reports and the worst path of each class
	scripts/flat_timing.sh --out $(HANDOFF)/flat_timing > $(HANDOFF)/flat_timing.log 2>&1 || true
	for session in func_slow func_fast shift_slow shift_fast; do \
	  test -s $(HANDOFF)/flat_timing/$$session/classes.txt || \
	  { echo "hand-off: flat timing session $$session wrote no path classes, see $(HANDOFF)/flat_timing.log"; exit 1; }; \
	done
	python3 scripts/flat_excerpts.py $(HANDOFF)/flat_timing --run "commit $$(git rev-parse --short HEAD)" \
	  --out $(HANDOFF)/flat_excerpts.rst
	# The front end's constraints for the chip, with the clock latency that a neighbour must match
	# at each corner, checked port by port against the sign-off constraints
	scripts/handoff_sdc.sh --handoff $(TOP_VIEWS) --out $(HANDOFF)/handoff_sdc \
	  --top-netlist $(HANDOFF)/flat_timing/netlist/kericho_wdu.v --slice-netlist $(HANDOFF)/flat_timing/netlist/wdu_slice.v \
	  > $(HANDOFF)/handoff_sdc.log 2>&1 || { tail -n 20 $(HANDOFF)/handoff_sdc.log; exit 1; }
	@echo "hand-off views in $(HANDOFF)"

# The top's own abstract, one corner a session, with the slices by their views.
# The views are written with the test inputs free, as the slice's are, so that
# they carry the checks of the scan and test inputs. Both levels' views are
# then checked for them.
VIEW_CORNERS = slow typical fast
TOP_TEST_PINS = scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
SLICE_TEST_PINS = scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
top-views:
	for corner in $(VIEW_CORNERS); do \
	  KERICHO_VIEWS=1 ABSTRACT_DB=$(TOP_RESULTS)/6_final.odb ABSTRACT_SDC=constraints/kericho_wdu.sdc ABSTRACT_CELL=kericho_wdu \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(TOP_VIEWS) ABSTRACT_LIBS=build/slice_abstract/wdu_slice_$$corner.lib \
	  openroad -exit -no_init -threads 4 flow/common/abstract.tcl || exit 1; \
	done
	python3 scripts/check_view_arcs.py --cell kericho_wdu $(foreach pin,$(TOP_TEST_PINS),--pin '$(pin)') \
	  $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/kericho_wdu_$(corner).lib) > $(TOP_VIEWS)/view_arcs.txt || \
	  { cat $(TOP_VIEWS)/view_arcs.txt; exit 1; }
	python3 scripts/check_view_arcs.py --cell wdu_slice $(foreach pin,$(SLICE_TEST_PINS),--pin '$(pin)') \
	  $(foreach corner,$(VIEW_CORNERS),build/slice_abstract/wdu_slice_$(corner).lib) >> $(TOP_VIEWS)/view_arcs.txt || \
	  { cat $(TOP_VIEWS)/view_arcs.txt; exit 1; }

# Sign-off of both levels and the project's own checks. The slice is signed
# off while the top is built, and the hand-off views and the own checks are
# made beside the top's sign-off. Every part runs to its end, and the target
# fails if any failed.
SIGNOFF_STATUS = $(CURDIR)/build/signoff_status
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the full runs.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-slice signoff-top signoff-own
signoff:
	rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory slice-final
	$(MAKE) --no-print-directory -j 2 signoff-slice top-final
	$(MAKE) --no-print-directory -j 3 signoff-top signoff-own handoff-views
	@grep . $(SIGNOFF_STATUS)/*
	@! grep -qv '^0$$' $(SIGNOFF_STATUS)/*

signoff-slice:
	signoff run signoff/wdu_slice.toml -j 6 $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)/wdu_slice

signoff-top:
	signoff run signoff/kericho_wdu.toml -j 8 $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)/kericho_wdu

signoff-own:
	scripts/own_checks.sh; echo $$? > $(SIGNOFF_STATUS)/own_checks

# The last routing violations of the slice, repaired on the routed database
.PHONY: slice-drc-repair
slice-drc-repair:
	@test -f $(SLICE_RESULTS)/5_route.odb || { echo "slice-drc-repair: no routed slice"; exit 1; }
	$(SLICE_ORFS) $(SLICE_LATE) run RUN_SCRIPT=$(CURDIR)/flow/common/drc_repair.tcl RUN_LOG_NAME_STEM=5_4_drc_repair

# Timing and electrical repair of the routed slice, then its routing repair
.PHONY: slice-eco
slice-eco:
	@test -f $(SLICE_RESULTS)/6_final.spef || { echo "slice-eco: no extracted slice"; exit 1; }
	$(SLICE_ORFS) $(SLICE_LATE) run RUN_SCRIPT=$(CURDIR)/flow/wdu_slice/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
