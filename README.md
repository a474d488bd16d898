# Kericho-WDU

Kericho-WDU is the compressed-weight GEMV front end of an LLM inference
accelerator. It decodes INT8 weight tiles stored as groups of eight (an 8-bit
base and eight bit-packed residuals of 0 to 8 bits) while it multiplies them
with INT8 activation vectors, and returns one BF16 result per matrix row,
scaled by a per-row BF16 scale. It is built as eight copies of one hardened
decode slice (`wdu_slice`, six SRAM macros each) and the top logic
(`kericho_wdu`) on ASAP7 at 1.0 GHz, and sustains 128 multiply-accumulates a
cycle with two decode lanes per slice.

![Routed top level from its GDS: the top logic column on the west, eight slices with their SRAMs, and the M8/M9 mesh](runs/top_final.png)

The picture is drawn from the eighth pass's GDS by `scripts/gds_picture.py`, as is `runs/slice_final.png`, the seventh pass's routed slice (the eighth pass kept that slice).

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
figures rest on the kit's typical-only SRAM views and are estimates too. All
slice rows come from the seventh pass (`runs/seventh_pass.rst`), whose hop
stage repairs the whole slice on its extraction. The top and assembly rows
come from the eighth pass's top, rebuilt from its tree stage on that slice,
and from its full sign-off and the own checks (`runs/eighth_pass.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput (`LANES` = 2) | 64 MACs a cycle per lane | 128.0 MACs a cycle, 2 lanes | top bench `test=workload` |
| Slice cells | 52,000 at most (1.5 times at synthesis) | 27,488 synthesized, 25,385 after routing with buffers and ties aside (and 6 SRAMs) | slice sign-off, `runs/seventh_pass.rst` |
| Top cells (slices aside) | 28,000 at most | 22,072 synthesized | top sign-off, `runs/eighth_pass.rst` |
| Die outline | about 2.2 to 1 | 693.58 x 317.52 um, 0.220 mm2 (2.18 to 1) | `scripts/check_outline.tcl`, `runs/eighth_pass.rst` |
| Channels between slices, east margin | at most 12 um, 20 um | 10.03 and 10.01 um, 20.02 um | own checks, same |
| Slice utilization | 52% at start | 54.0% after routing | own checks, same |
| Slice setup at SS, routed | 0 | -25.4 ps on 72 scan-enable pins; every hop input met (2.2 ps) | slice sign-off, `runs/seventh_pass.rst` |
| Slice output setup at SS | 0 | met (BUFx4 port buffers) | same |
| Slice hold at FF, routed | 0 | met (2.5 ps, on hop inputs) | same |
| Slice routing | no marker | 1 router marker (M4 spacing at an SRAM pin), LVS clean, the deck's DRC clean | same |
| Slice static IR drop | at most 1% | 0.30% (2.1 mV), SRAMs at their full power, estimate | same |
| Slice power | | 52.8 mW under the workload, estimate | same |
| Every neighbour hop, flat, routed | setup and hold met | met: setup at least 317.2 ps at SS (top to u_slice0), hold at least 30.0 ps at FF | own checks, `runs/eighth_pass.rst` |
| Flat setup and hold, routed | 0 | setup met (17.3 ps at SS); hold -3.9 ps at FF in both modes on 26 endpoints of the top's result FIFO | same |
| Eight tap arrivals | within 20 ps at SS | 4.9 ps (4.7 ps at FF), routed | same |
| Insertion, corner pin to any flip-flop | at most 600 ps | 580.8 ps at SS | same |
| Skew across the hierarchy | at most 100 ps | 79.6 ps at SS | same |
| Hold buffers | under 8% of cell area | 7.95% of the assembly | `scripts/check_cells.tcl`, same |
| SLVT share | at most 28% of cells | 10.78% of the assembly | same |
| Top setup and hold, routed | 0 | setup met (19.9 ps at SS); hold -3.9 ps at FF on 26 endpoints inside the result FIFO | top sign-off, same |
| DRC by the sign-off deck | no class beyond a stock block's | slice: clean; top: clean | slice sign-off (`runs/seventh_pass.rst`), top sign-off (`runs/eighth_pass.rst`) |
| Top routing | no marker | no marker, LVS clean | top sign-off, `runs/eighth_pass.rst` |
| Top static IR drop from the bumps | at most 2% | 1.86% (13.0 mV), 16 um bump pads, estimate | same, `runs/top_grid.rst` |
| Top clocks and slew | port skew at most 50 ps, slew at most 0.32 ns | met: port skew 40.7 ps at SS, slew 0.297 ns at SS and 0.305 ns at FF | top sign-off, `runs/eighth_pass.rst` |
| Scan chains | every chain shifts | 4 of 4 in the routed slice, 5 of 5 in the routed top with the slices | `scripts/scan_shift.py`, `runs/eighth_pass.rst` |

## What is closed and what is open

The seventh pass repaired the whole slice on its extraction in the hop
stage and signed the slice off: SIGNOFF OPEN (24 passed; open: routing,
slack, electrical), with hold, LVS and DRC met and 1 router marker left
(`runs/seventh_pass.rst`). The eighth pass kept that slice and rebuilt the
top from its tree stage: its full sign-off failed on hold and on two pending
rows that had nothing left under them; with the rows renewed, slack is OPEN
on one hold miss and clocks and electrical pass (`runs/eighth_pass.rst`).
Every miss stands in `signoff/pending` with its figure and cause.

Closed: the RTL of both levels against the reference model (bench, coverage
of lines and branches at both levels, mutants, gate-level simulation of both
levels from random power-up state), the RTL comparison and equivalence of
both levels, crossings at both levels, the slice's hop inputs against their
budgets, the slice's hold, LVS and DRC, IR drop, power, clock tree and
output budget; the top's setup, port skew, slew, routing, LVS, the deck's
DRC and IR drop from the bumps; and on the assembly flat setup in both modes
at both corners, every neighbour hop, insertion, skew across the hierarchy,
tap matching, hold-buffer area (7.95%, close to its limit), SLVT share, the
scan chains, and the outline.

Open, in order of weight:

- Top hold at FF: 26 register-to-register paths inside the result FIFO
  miss by up to 3.9 ps (flat timing sees the same paths). Entry 14's clock
  arrives 84 ps after row 2's, and the data path is one INVx1.
- The slice's scan-enable tree at 1 GHz in mission mode: 72 pins miss setup
  by up to 25.4 ps at SS against the slice's 500 ps input budget, and 9
  pins at SS (0.333 ns) and 49 at FF (0.341 ns) exceed the slew limit. In the
  assembly, where the top drives the scan enable, flat timing meets setup. A
  repair after routing was tried and made it worse (`runs/eighth_pass.rst`).
  The slice's scan-input budget in its constraints does not match the
  assembly's arrival (review row F1).
- The slice's last router marker, M4 spacing at a header SRAM pin.
- The H-tree's 3 to 6 um hops across the channel stay on M5 (design review
  row D7); the trunk is on M7 (158.5 um).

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
