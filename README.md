# Kericho-WDU

Kericho-WDU is the compressed-weight GEMV front end of an LLM inference
accelerator. It decodes INT8 weight tiles stored as groups of eight (an 8-bit
base and eight bit-packed residuals of 0 to 8 bits) while it multiplies them
with INT8 activation vectors, and returns one BF16 result per matrix row,
scaled by a per-row BF16 scale. It is built as eight copies of one hardened
decode slice (`wdu_slice`, six SRAM macros each) and the top logic
(`kericho_wdu`) on ASAP7 at 1.0 GHz, and sustains 128 multiply-accumulates a
cycle with two decode lanes per slice.

![Routed top level from its GDS: the top logic column on the west, eight slices with their SRAMs, the channels and the H-tree on M6 and M7](runs/top_final.png)

Release 1.1 is this commit. Its release run is one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout with `build/` empty, in which
every stage ran on the files of commit 96f9d99 (`runs/release_1_1.rst`), and
this commit adds only documents to 96f9d99. Both levels sign off SIGNOFF
PASS with the release bars, and the project's own checks pass. Release 1.1
closes the result port at a core reset on the same edge as the other core
ports, and writes the front end's timing views with the checks of its scan
and test inputs. Release 1.0 was commit 20073ae (`runs/release_1_0.rst`).

The picture is drawn from the tenth pass's top GDS by `scripts/gds_picture.py`, as is `runs/slice_final.png`, the tenth pass's routed slice (SRAMs, pin channels, logic band and hop pin bands). The release's layouts differ from them by a few repair and delay cells.

The specification is in `doc/plan.rst` (architecture, floorplan, clocking,
budgets, outline) and `doc/interface.rst` (ports, beat formats, registers,
resets and orderings). `doc/design_review.rst` lists the faults found in the
plan and in its later changes, and the test or run that covers each.
`doc/integration.rst` is for the chip team.

RTL freeze: the RTL is frozen at commit e72aa4d. Later RTL changes need a
reason from a report, a review or a failing test. Since the freeze, commit
2662091 armed the slice's bank-write assertions by the first reset (the top's
gate-level simulation failed on every test from random power-up state) and
kept three top registers beside their copies (sign-off's RTL comparison
found 772 registers without a partner after synthesis folded them). Commit
1d1fa87 arms those assertions only after a reset of 24 cycles, because the
top's gate-level simulation failed again on every test when power-up values
in the hop chain looked like a short reset. Both changes touch only logic
that the assertions read, which synthesis removes. The tenth, eleventh and
twelfth passes changed no RTL. Release 1.1 (commit b980f14) gates
`res_out_valid` with the registered port enable that already gates the two
ingress readies: the FIFO's valid fell one edge after them, so a core reset
that found a result offered with `res_out_ready` at 1 transferred one more
beat after the readies had closed (the top bench's `core_reset_results` run
fails on the release 1.0 RTL).

## Targets and results

Figures from the release run (`runs/release_1_1.rst`): `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout with `build/` empty, every
stage on the files of commit 96f9d99, both levels built from synthesis, both sign-offs with the
release bars, and the project's own checks on the assembly
(`scripts/own_checks.sh`). Before routing a figure is an estimate, and SRAM
and power figures rest on the kit's typical-only SRAM views and are
estimates too.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput (`LANES` = 2) | 64 MACs a cycle per lane | 128.0 MACs a cycle, 2 lanes | top bench `test=workload` |
| Slice cells | 52,000 at most (1.5 times at synthesis) | 27,488 synthesized, 25,385 after routing with buffers and ties aside (and 6 SRAMs) | slice sign-off |
| Top cells (slices aside) | 28,000 at most | 22,049 synthesized, 20,694 after routing with buffers and ties aside | top sign-off |
| Die outline | about 2.2 to 1 | 693.58 x 317.52 um, 0.220 mm2 (2.18 to 1) | `scripts/check_outline.tcl` |
| Channels between slices, east margin | at most 12 um, 20 um | 10.03 and 10.01 um, 20.02 um | same |
| Slice utilization | 52% at start | 54.2% after routing | same |
| Outline goals | at most 220,230 um2 (top), 23,520 um2 (slice) | 220,224 um2, 23,519 um2, met | both sign-offs |
| Slice setup at SS, routed | 0 | met (1.0 ps, an east output) | slice sign-off |
| Slice hold at FF, routed | 0 | met (1.1 ps) | same |
| Slice routing, LVS, DRC | no marker, no class beyond a stock block's | no marker, LVS clean, the deck's DRC clean | same |
| Slice slew | at most 0.32 ns | met: 0.2879 ns at SS, 0.2872 ns at FF | same |
| Slice IR drop | at most 1% | 0.30% (2.1 mV), estimate | same |
| Slice power | | 53.0 mW under the workload, estimate | same |
| Top setup and hold, routed | 0 | met: setup 7.7 ps (mission) and 17.5 ps (shift) at SS, hold 5.1 ps at FF | top sign-off |
| Top routing, LVS, DRC | no marker, no class beyond a stock block's | no marker, LVS clean, the deck's DRC clean | same |
| Top static IR drop from the bumps | at most 2% | 1.88% on VDD (13.2 mV) and 1.87% on VSS, 16 um bump pads, estimate | same |
| Top clocks and slew | port skew at most 50 ps, clock slew at most 60 ps, slew at most 0.32 ns | met: port skew 27.7 ps at SS, clock slew 59.1 ps at TT, worst data slew 0.265 ns at FF | same |
| Every neighbour hop, flat, routed | setup and hold met | met: setup at least 365.6 ps at SS (the 3-to-4 turn), hold at least 25.8 ps at FF (u_slice7 to top) | flat timing |
| Flat setup and hold, routed | 0 | met in both modes: setup 7.7 ps (mission) and 17.5 ps (shift) at SS, hold 1.1 ps at FF | same |
| Eight tap arrivals | within 20 ps at SS | 4.5 ps at SS (4.4 ps at TT, 4.3 ps at FF) | same |
| Insertion, corner pin to any flip-flop | at most 600 ps | 589.1 ps at SS (485.5 ps at TT, 433.7 ps at FF) | same |
| Skew across the hierarchy | at most 100 ps | 82.6 ps at SS | same |
| Hold buffers | under 8% of cell area | 7.88% of the assembly | `scripts/check_cells.tcl`, `scripts/hold_classes.tcl` |
| SLVT share | at most 28% of cells | 10.53% of the assembly | `scripts/check_cells.tcl` |
| Scan chains | every chain shifts | 4 of 4 in the routed slice (1,437 and 1,438 flip-flops), 5 of 5 in the routed top with the slices (13,245 to 13,253 a core chain, 95 in the ring chain) | `scripts/scan_shift.py` |

## What is closed and what is open

Release 1.1 mends two faults of release 1.0. At a core reset the result
port now closes on the third edge with the two ingress readies, where
`res_out_valid` used to fall one edge later and let one more beat through.
The front end's timing views are now written with the test inputs free, so
that they carry setup and hold checks on `scan_en`, `scan_in` and
`test_mode`, and the view target fails if a view of either level lacks
them. Release 1.0 fixed the two corner-spacing markers that the top's hold
ECO stage left in the first release run (`runs/release_1_0_first_run.rst`):
after each routing the stage compares the router's checker on a box round
the changed nets before and after, and treats any new marker.

Closed: the RTL of both levels against the reference model (the result
port at a core reset included), the RTL comparison and equivalence,
crossings, both levels' sign-off with the
release bars (SIGNOFF PASS, the slice with 29 checks passed and the top with
29), setup and hold of the top and of the flat assembly in both
modes at SS and FF (every hop, chain end and external port included), the
top's routing, DRC, LVS, IR drop, clocks and electrical, insertion, skew
across the hierarchy, tap matching, the hold-buffer area, the SLVT share,
and the test-input checks of both levels' timing views.

Open, in order of weight:

- Review rows H1 and J1: the scan enable's change reaches the ring
  flip-flops on no timed `ring_clk` edge; the integration notes ask the tester
  to keep `ring_clk` quiet while it changes. Rows K1, K2 and K4: the port
  budgets' reference register is picked afresh by each extraction, which
  moves port paths by a few ps.
- Review rows L1, L2 and L6 of the hold ECO's marker repair: a setup miss
  after the stage's in-place route of the whole top is left to the final
  stage, a false marker of the checker on a changed wire costs an attempt,
  and a moved cell is timed only after the round. Release 1.1 needed one
  delay cell, one attempt and no in-place route.
- The slice's east pin band still overflows at global routing (102, M2 and
  M4, one gcell column). Hop pins every 2.25 tracks halved it (51) in a trial
  that was not adopted.
- Hold-cell headroom: 7.88% against the limit under 8% leaves 0.12 points
  (about 53 um2) for the ECOs after the release. In release 1.0's layout
  about 680 um2 could have come back where cells left more than 10 ps of
  hold at FF; no such give-back was done or measured on this layout.
- Column 2's hops to its taps were routed on M2 and M3 instead of M7
  (6.2 um), so review row D7 stays open for that column.
- Margins are thin in three places: slice setup by 1.0 ps, the top's clock
  slew by 0.9 ps (59.1 ps against 60 ps at TT), and the top's mission setup
  by 7.7 ps (on `res_out_ready`).

## Tools

The project needs these installed tools: the `signoff` command (the sign-off
of every level, configured in `signoff/`), OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD and OpenSTA (`sta`), Yosys with
`read_slang`, Verilator, Icarus Verilog 13, Python 3 and Tcl (`tclsh`). `.ci/run` checks that
they are present and installs Debian's packages where they can come from
there.

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It calls `make ci` (`scripts/ci.sh`), which runs in about 20 minutes:

- `signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants` for
  `wdu_slice` and `kericho_wdu` (coverage of lines and branches at both levels),
- the four-state Icarus run of the top after reset (`tests/xcheck/run.sh`),
- the check that each reset synchronizer feeds two plain flip-flops before any
  logic (`tests/reset_stages/check.py`),
- the hop stage's choice of delay cells on hand-written tables, good and bad
  (`tests/cases/hop/run.sh`),
- the check that ends the top's hold ECO stage, on hand-written slack figures
  and router reports (`tests/cases/hold_eco/run.sh`), and that stage's
  comparison of router markers before and after its routing, on hand-written
  router reports (`tests/cases/window_markers/run.sh`),
- the view target's check that every test input of a timing view carries
  setup and hold checks, on hand-written Liberty views
  (`tests/cases/view_arcs/run.sh`),
- the per-instance hop table of flat timing on hand-written session logs
  (`tests/cases/instance_table/run.sh`), the merged GDS check on
  generated layouts (`tests/cases/merged_gds/run.sh`), and the slice slew
  ECO's judgement on hand-written session results (`tests/cases/slew_eco/run.sh`),
- the slice flow through detailed placement with its scan chains, which stops
  on an unconstrained endpoint, a constraint that matches nothing, an illegal
  macro or an unconnected supply, then the floorplan and scan check
  (`make slice-check`, `scripts/check_floorplan.tcl`, which traces every
  chain), the scan shift simulation of the placed slice (`make slice-scan`,
  `scripts/scan_shift.py`) and `signoff run --early` on the placed slice,
- the top's synthesis around the slice abstract and `signoff run --early` on
  its netlist (`make top-early`).

`make` builds both levels to GDS and writes the hand-off views into
`build/handoff/`: for each level its GDS (the top's with the slices merged
in, checked by `scripts/check_merged_gds.py`), LEF, Liberty for SS, TT and FF
(written with the test inputs free, and checked by `scripts/check_view_arcs.py`
for setup and hold checks on `scan_en`, `scan_in` and the front end's
`test_mode`), netlist and SPEF, the slice's SDC, the front end's hand-off SDC with the
clock latency a neighbour must match at each corner (`scripts/handoff_sdc.sh`,
which checks every external port against the sign-off constraints), the pin
table, and the flat timing reports of the assembly with the worst path of
each class and the per-instance hop table. `make signoff` does the same, then runs `signoff` on both
levels and `scripts/own_checks.sh`, the project's own checks of what `signoff`
does not measure:

| Check | Script | Limit |
|---|---|---|
| hold-buffer area, SLVT share (each level and the assembly) | `scripts/check_cells.tcl` | under 8% of cell area, at most 28% of cells |
| outline: channels, east margin, column, slice utilization | `scripts/check_outline.tcl` | channels at most 12 um, margin at least 20 um |
| flat timing of both levels with each slice's SPEF, func and shift at SS and FF (and func at TT for the clock figures), every hop and chain end, the worst hop into and out of each slice instance | `scripts/flat_timing.sh`, `scripts/instance_table.py` | no negative slack |
| insertion from the corner pin to every flip-flop, skew across the hierarchy, tap arrivals (in the flat sessions) | `scripts/clock_hierarchy.tcl` | 600 ps, 100 ps, taps within 20 ps |
| scan shift through every chain of the routed netlists | `scripts/scan_shift.py` | every chain passes |

Each is seen failing on the bad inputs under `tests/cases/`. `signoff` is the
sign-off of the project: only SIGNOFF PASS is signed off, and what is not met
is listed in `signoff/pending` with its figure.

`make signoff` signs off the slice while the top is built, and makes the
hand-off views and runs the own checks beside the top's sign-off. The top's
flow runs on 14 threads (`TOP_CORES`) and the slice's on 8 (`NUM_CORES`);
results repeat only at the same counts. Every part runs to its end, each exit code
is kept in `build/signoff_status/`, and the target fails if any part failed.
`SIGNOFF_FLAGS=--release` applies the release bars, and `SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`. `signoff` refuses the two together, so the record
is renewed in a run of its own.

`build/` holds every result and is rebuilt from the committed files. Each
flow stage of both levels (synthesis, floorplan, placement, clock tree,
routing, the slice's hop and slew ECO stages, the top's hold ECO stage, layout with the
threshold-voltage repair, and the slice views the top is built on) runs again only
when the content of its inputs changes: `scripts/stage.py` keeps a digest of
the stage's command, its scripts and the stamp of the stage before under
`build/stamps/`, and a changed stage runs all those after it again.
`make slice-steps` and `make top-steps` (with `STEPS`, `SLICE_VARIANT` or
`TOP_VARIANT`) run single ORFS steps in a trial variant outside that sequence.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, wrappers in `rtl/common/`, SRAM simulation models in `rtl/models/` |
| `model/` | bit-exact reference model and the test-case generator |
| `tb/`, `tests/` | testbenches, generated cases, bad inputs of the own checks, the four-state run |
| `constraints/` | SDC of both levels, for the `func` and `shift` modes |
| `flow/` | ORFS configurations and hook scripts of both levels, scan, abstract and ECO scripts in `flow/common/` |
| `scripts/` | CI, own checks, flat timing, scan shift simulation, layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | runs table, run records and layout pictures |
| `doc/` | plan, interface specification, design review, integration notes |
