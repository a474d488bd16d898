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

The picture is drawn from the ninth pass's top GDS by `scripts/gds_picture.py`, as is `runs/slice_final.png`, the ninth pass's routed slice (SRAMs, pin channels, logic band and hop pin bands).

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
that the assertions read, which synthesis removes.

## Targets and results

Figures from the named run. Before routing a figure is an estimate; SRAM
figures rest on the kit's typical-only SRAM views and are estimates too. The
slice rows come from the ninth pass's slice and its full sign-off. The top
and assembly rows come from the ninth pass's top, built on the seventh
pass's slice, from sign-off's slack, clocks and electrical checks and from
flat timing; the top's full sign-off and the other own checks did not run
on it, and rows that only they measure still name the eighth pass
(`runs/ninth_pass.rst`, `runs/eighth_pass.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput (`LANES` = 2) | 64 MACs a cycle per lane | 128.0 MACs a cycle, 2 lanes | top bench `test=workload` |
| Slice cells | 52,000 at most (1.5 times at synthesis) | 27,488 synthesized, 25,385 after routing with buffers and ties aside (and 6 SRAMs) | slice sign-off, `runs/seventh_pass.rst` |
| Top cells (slices aside) | 28,000 at most | 22,072 synthesized | top sign-off, `runs/eighth_pass.rst` |
| Die outline | about 2.2 to 1 | 693.58 x 317.52 um, 0.220 mm2 (2.18 to 1) | `scripts/check_outline.tcl`, `runs/eighth_pass.rst` |
| Channels between slices, east margin | at most 12 um, 20 um | 10.03 and 10.01 um, 20.02 um | own checks, same |
| Slice utilization | 52% at start | 54.0% after routing | own checks, same |
| Slice setup at SS, routed | 0 | -21.4 ps on 4 of 566 outputs (east pin band); every register path and hop input met | slice sign-off, `runs/ninth_pass.rst` |
| Slice hold at FF, routed | 0 | met (2.2 ps) | same |
| Slice routing | no marker | no marker, LVS clean, the deck's DRC clean | same |
| Slice slew | at most 0.32 ns | 0.4388 ns at SS on 27 data pins beside the east pin band; scan-enable tree met | same |
| Slice outline goal | at most 23,520 um2 | 23,519 um2, met | same |
| Slice power | | 53.1 mW under the workload, estimate | same |
| Every neighbour hop, flat, routed | setup and hold met | met: setup at least 351.6 ps at SS, hold at least 17.5 ps at FF (u_slice7 to top) | flat timing, `runs/ninth_pass.rst` |
| Flat setup and hold, routed | 0 | mission mode: setup 17.3 ps at SS, hold -2.0 ps at FF on 1 scan endpoint; shift mode: setup -241.4 ps at SS on the 95 ring-domain enable pins | same |
| Eight tap arrivals | within 20 ps at SS | 4.8 ps (4.7 ps at FF), routed | same |
| Insertion, corner pin to any flip-flop | at most 600 ps | 568.5 ps at SS | same |
| Skew across the hierarchy | at most 100 ps | 73.2 ps at SS | same |
| Hold buffers | under 8% of cell area | 7.95% of the eighth pass's assembly (scan paths 4.11 points, hop inputs 1.49); not measured on the ninth | `scripts/check_cells.tcl`, `scripts/hold_classes.tcl`, `runs/eighth_pass.rst`, `runs/ninth_pass.rst` |
| SLVT share | at most 28% of cells | 10.78% of the eighth pass's assembly; not measured on the ninth | `runs/eighth_pass.rst` |
| Top setup and hold, routed | 0 | mission mode setup met; shift mode setup -241.4 ps at SS on 95 ring-domain enable pins; hold -2.0 ps at FF on 1 scan endpoint (the result FIFO's misses are gone) | top sign-off, slack only, `runs/ninth_pass.rst` |
| DRC by the sign-off deck | no class beyond a stock block's | slice: clean (ninth pass); top: clean (eighth pass, not run on the ninth) | slice sign-off (`runs/ninth_pass.rst`), top sign-off (`runs/eighth_pass.rst`) |
| Top routing | no marker | no marker, LVS clean | top sign-off, `runs/eighth_pass.rst` |
| Top static IR drop from the bumps | at most 2% | 1.86% (13.0 mV), 16 um bump pads, estimate | same, `runs/top_grid.rst` |
| Top clocks and slew | port skew at most 50 ps, slew at most 0.32 ns | met: port skew 28.2 ps at SS, clocks and electrical pass | top sign-off, clocks and electrical only, `runs/ninth_pass.rst` |
| Scan chains | every chain shifts | 4 of 4 in the routed slice, 5 of 5 in the routed top with the slices | `scripts/scan_shift.py`, `runs/eighth_pass.rst` |

## What is closed and what is open

The ninth pass made the two levels' test constraints agree (mission mode
holds `scan_en` and `test_mode` low, shift mode times `scan_en` on the shift
clock), built the scan enable's buffer trees by location at both levels,
set the upper header SRAM apart, put the result FIFO's clock gates on one
branch and added a hold ECO stage to the top (`runs/ninth_pass.rst`). The
slice was built again and signed off: SIGNOFF FAIL, 25 passed, failing only
on a pending row with nothing left under it (routing is now clean) and on
its open output setup; with the rows renewed, slack and electrical are OPEN
and routing passes. The top was built on the seventh pass's slice, because
the new slice came too late, and only its slack, clocks and electrical checks
and flat timing ran. Every miss stands in `signoff/pending` with its figure.

Closed: the RTL of both levels against the reference model, the RTL
comparison and equivalence, crossings, the slice's hold, routing, LVS, DRC,
IR drop, clocks and outline goal, and its scan-enable slew and setup (the 72
misses are gone with mission mode holding the enable); the top's clocks
(port skew 28.2 ps), electrical, the result FIFO's hold, and on the assembly
flat setup in mission mode, every neighbour hop, insertion (568.5 ps), skew
across the hierarchy (73.2 ps) and tap matching.

Open, in order of weight:

- Shift mode at the top: the scan enable's paths into the 95 ring-domain
  flip-flops are crossings bounded at one core period, and the balanced
  tree took about 0.95 ns to them, so they miss by 241.4 ps at SS. A branch
  of their own from the port buffer is committed (113 ps at SS on a
  placement trial) and not yet built.
- The slice's east pin band: global routing now overflows there (102, M2
  and M4), and the detoured routes leave 4 outputs 21.4 ps short at SS and
  27 data pins at 0.4388 ns of slew. The cause is not settled.
- Top hold at FF: 1 scan endpoint at -2.0 ps. The hold ECO stage chose its
  cell, but its detailed route runs over the whole die and was stopped after
  57 minutes.
- Not yet run: the top built on the new slice, its full sign-off, and the
  own checks other than flat timing on this assembly (hold-buffer and SLVT
  shares, outline, scan shift).
- Hold-cell area: 7.95% of the eighth pass's assembly, of which scan paths
  take 4.11 points; about 750 um2 could come back where cells leave more
  than 10 ps of hold, not done yet.
- The H-tree's hops from the column splits to the taps stay on M5 (17.6 um
  in all, 1.78 to 2.35 um a run, `scripts/htree_layers.tcl`), review row D7.

## Tools

The project needs these installed tools: the `signoff` command (the sign-off
of every level, configured in `signoff/`), OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD and OpenSTA (`sta`), Yosys with
`read_slang`, Verilator, Icarus Verilog 13 and Python 3. `.ci/run` checks that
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
  and router reports (`tests/cases/hold_eco/run.sh`),
- the slice flow through detailed placement with its scan chains, which stops
  on an unconstrained endpoint, a constraint that matches nothing, an illegal
  macro or an unconnected supply, then the floorplan and scan check
  (`make slice-check`, `scripts/check_floorplan.tcl`, which traces every
  chain), the scan shift simulation of the placed slice (`make slice-scan`,
  `scripts/scan_shift.py`) and `signoff run --early` on the placed slice,
- the top's synthesis around the slice abstract and `signoff run --early` on
  its netlist (`make top-early`).

`make` builds both levels to GDS and writes the hand-off views (GDS, LEF,
Liberty for SS, TT and FF, netlist, SPEF and SDC of each level) into
`build/handoff/`. `make signoff` does the same, then runs `signoff` on both
levels and `scripts/own_checks.sh`, the project's own checks of what `signoff`
does not measure:

| Check | Script | Limit |
|---|---|---|
| hold-buffer area, SLVT share (each level and the assembly) | `scripts/check_cells.tcl` | under 8% of cell area, at most 28% of cells |
| outline: channels, east margin, column, slice utilization | `scripts/check_outline.tcl` | channels at most 12 um, margin at least 20 um |
| flat timing of both levels with each slice's SPEF, func and shift at SS and FF, every hop and chain end | `scripts/flat_timing.sh` | no negative slack |
| insertion from the corner pin to every flip-flop, skew across the hierarchy, tap arrivals (in the flat sessions) | `scripts/clock_hierarchy.tcl` | 600 ps, 100 ps, taps within 20 ps |
| scan shift through every chain of the routed netlists | `scripts/scan_shift.py` | every chain passes |

Each is seen failing on the bad inputs under `tests/cases/`. `signoff` is the
sign-off of the project: only SIGNOFF PASS is signed off, and what is not met
is listed in `signoff/pending` with its figure.

`make signoff` signs off the slice while the top is built, and runs the own
checks beside the top's sign-off. Every part runs to its end, each exit code
is kept in `build/signoff_status/`, and the target fails if any part failed.

`build/` holds every result and is rebuilt from the committed files. Each
flow stage of both levels (synthesis, floorplan, placement, clock tree,
routing, the slice's hop stage, the top's hold ECO stage, layout with the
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
