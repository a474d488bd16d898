# Kericho-WDU

Kericho-WDU is the compressed-weight GEMV front end of an LLM inference
accelerator. It decodes INT8 weight tiles stored as groups of eight (an 8-bit
base and eight bit-packed residuals of 0 to 8 bits) while it multiplies them
with INT8 activation vectors, and returns one BF16 result per matrix row,
scaled by a per-row BF16 scale. It is built as eight copies of one hardened
decode slice (`wdu_slice`, six SRAM macros each) and the top logic
(`kericho_wdu`) on ASAP7 at 1.0 GHz, and sustains 128 multiply-accumulates a
cycle with two decode lanes per slice.

![Top level placed around eight slice abstracts](runs/top_place.png)

The specification is in `doc/plan.rst` (architecture, floorplan, clocking,
budgets) and `doc/interface.rst` (ports, beat formats, registers, resets and
orderings). `doc/design_review.rst` lists the faults found in the plan and the
test or run that covers each.

## Targets and results

Figures from the named run at the named commit. Where a figure rests on a
stage before routing it is marked as an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (`LANES` = 2) | 64 MACs a cycle per lane | 128.0 MACs a cycle, 2 lanes | top bench `test=workload`, e3880d6 |
| Slice-order producer (plan estimate) | about 114 MACs a cycle | 111.2 MACs a cycle | top bench `test=slice_order`, e3880d6 |
| Slice cells | 26,000 planned, 78,000 at most | 27,301 (and 6 SRAMs) | `make slice-synth`, be4bad7 |
| Top cells (slices aside) | 14,000 planned, 42,000 at most | 22,031 | `make top-synth`, e72aa4d |
| Slice setup at SS, placed, ideal clock | WNS no worse than -50 ps | 0 ps (+21 ps worst slack), estimate | `make slice-place`, be4bad7 |
| Top setup at SS, placed, ideal clock | 0 ps | 0 ps (+126 ps worst slack), estimate | `make top-place` (variant scalefix), e72aa4d |
| Slice utilization | 52% at start | 52.7% (cells, taps and SRAMs) | `make slice-place`, be4bad7 |
| Die outline | about 2.2 to 1 | 693.58 x 317.52 um (2.18 to 1) | `make top-floorplan`, 344d9bd |
| Channels between slices | at most 12 um | 10.03 um | `make top-floorplan`, 344d9bd |
| SLVT share | at most 28% of cells | 8.3% (slice), 9.4% (top), estimate | `make slice-place`, be4bad7; `make top-synth`, 344d9bd |
| Eight tap arrivals at SS | within 20 ps | 3.9 ps, estimate | `make top-cts`, 04c9dc3 |
| Insertion delay, corner pin to any flop | at most 600 ps | about 700 ps mean at the top's registers, estimate | `make top-cts`, 04c9dc3 |
| SRAM clock lead at FF (slice) | at least 35 ps | 39 to 59 ps, estimate | `make slice-cts`, eddcc59 |
| Hold buffers (slice) | under 8% of cell area | 3.4%, with hop hold still missed by 62 ps | `make slice-cts`, eddcc59 |
| Hold at FF, flat skew, IR drop, DRC, LVS | see `doc/plan.rst` | not run yet | |

## What is closed and what is open

Closed: the full RTL of both levels passes its testbenches against the
reference model (`signoff --only lock,design,bench,coverage,mutants` passes at
both levels), `LANES` is set from the first synthesis (`runs/lanes_decision.rst`),
the slice is placed at SS within the period on its designed floorplan, and the
top is placed around eight slice abstracts, also within the period at SS
(`runs/top_place.rst`).

Open: the first clock trees and routing attempt showed what comes next
(`runs/top_htree.rst`, `runs/slice_route_first.rst`): the hop inputs miss
hold by 62 ps at FF within their setup budget, cells in the slice's macro
row overflow M2 over the SRAMs, and the top's insertion is over the 600 ps
limit on estimates. Scan stitching, routing, GDS and the full
sign-off of both levels have not been run. Flat timing, IR drop and the own
scripts for insertion delay, skew, hold-buffer area and the SLVT share on the
assembly do not exist yet; the tap-arrival check does (`make top-taps`).
Nothing is signed off.

## Tools

The project needs these installed tools: the `signoff` command (the sign-off
of every level, configured in `signoff/`), OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog and Python 3. `.ci/run` checks that they are present and
installs Debian's packages where they can come from there.

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It calls `make ci` (`scripts/ci.sh`), which runs in about 20 minutes:

- `signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants` for
  `wdu_slice` and `kericho_wdu`,
- the four-state Icarus run of the top after reset (`tests/xcheck/run.sh`),
- the check that each reset synchronizer feeds two plain flip-flops before any
  logic (`tests/reset_stages/check.py`),
- the slice flow through detailed placement (`make slice-place`), which stops
  on an unconstrained endpoint, a constraint that matches nothing, an illegal
  macro or an unconnected supply, then the floorplan and scan check
  (`make slice-check`, `scripts/check_floorplan.tcl`) and
  `signoff run --early` on the placed slice (`make early`),
- the top's synthesis around the slice abstract and `signoff run --early` on
  its netlist (`make top-early`).

Other targets: `make top-place` places the top, and
`python3 model/gen_cases.py` regenerates the test cases in `tests/cases/`.
`build/` holds every result and is rebuilt from the committed files.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, wrappers in `rtl/common/`, SRAM simulation models in `rtl/models/` |
| `model/` | bit-exact reference model and the test-case generator |
| `tb/`, `tests/` | testbenches, generated cases, the four-state run |
| `constraints/` | SDC of both levels, for the `func` and `shift` modes |
| `flow/` | ORFS configurations and hook scripts of both levels |
| `scripts/` | CI, floorplan check, layout picture |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | runs table, run records and layout pictures |
| `doc/` | plan, interface specification, design review |
