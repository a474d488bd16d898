Kericho-WDU integration notes
=============================

Kericho-WDU is a hard block of 693.58 x 317.52 um (0.220 mm2), placed sixteen
times on the die. Inside it eight copies of the hardened decode slice sit in
two rows east of a 30 um column of top logic, and an H-tree from the
southwest corner clocks them. These notes are for the team that places the
sixteen front ends. The ports, beat formats and registers are in the
interface specification, and the sizes and budgets in the plan. Each figure
comes from the release run of release 1.1 (`runs/release_1_1.rst`), one
`make signoff` from a clean checkout, unless it names another run. In that
run both the slice and the top sign off with the release bars.

Outline and pins
----------------

The outline was fixed at the RTL freeze (commit e72aa4d), and sign-off holds
the block to it: at most 220,230 um2, and 23,520 um2 for each slice. Weight,
activation and result pins are on the west edge, split between M4 and M6.
Ring, test, reset and clock pins are on the south edge under the top column,
with `core_clk` at the southwest corner. Signals route up to M7 inside the
block, and M8 and M9 carry only the power mesh. The table below is written
by `scripts/pin_table.tcl` from the routed top, and `make` writes the same
table beside the views; positions are along the edge from the die's
southwest corner.

.. include:: pins_kericho_wdu.rst

Power
-----

Each slice has M1 and M2 followpin rails and M5 straps, and its supply pins
are those straps. The top adds M6 and M7 straps over the slices and the main
mesh on M8 and M9 (2.0 um straps every 6.4 um for each rail). The package is
modelled as 16 um bump pads on a 50 um grid for each rail, each feeding every
M9 strap of its rail beneath it. The chip's bump plan must give the block at
least that pitch.

The 3% static IR budget of each rail is split between the two levels, 1%
inside a slice from its M5 pins and 2% in the top from the bumps to the
slice pins. The slice's sign-off measured 0.29% on VDD and 0.30% on VSS
(2.1 mV) inside the slice. The top's share is 1.88% on VDD (13.2 mV) and
1.87% on VSS in the top's sign-off, so the block takes about 2.2% of the 3%
on each rail. The block draws 431.4 mW
at TT under the sustained workload (about 0.62 A on each rail at 0.7 V), of which each slice takes 53.0 mW
with its six SRAMs active. These power and IR figures are estimates: the
activity comes from a simulation without cell delays, and the SRAMs' power is
what their typical-only views state.

Clocks and port timing
----------------------

`core_clk` runs at 1.0 GHz in mission mode and 100 MHz in scan shift, and
`ring_clk` at 100 MHz in both. The two clocks are asynchronous and may come
from unrelated sources.

The H-tree brings `core_clk` from the corner pin to one tap at each slice's
clock pin. On the routed assembly (flat timing with every SPEF, OCV
derated) the eight taps arrive within a few ps of each other at every
corner:

.. list-table:: Tap arrivals and insertion from the `core_clk` pin (ps)
   :header-rows: 1

   * - Corner
     - Taps, earliest to latest
     - Spread
     - Insertion to the latest flip-flop
     - Skew across the hierarchy
   * - SS
     - 298.2 to 302.7
     - 4.5
     - 589.1
     - 82.6
   * - TT
     - 246.2 to 250.6
     - 4.4
     - 485.5
     - 78.2
   * - FF
     - 219.1 to 223.5
     - 4.3
     - 433.7
     - 77.9

The limits (20 ps of tap spread, 600 ps of insertion and 100 ps of skew)
hold at SS.

Port delays count from the mean clock arrival at the block's own
registers, not from the clock pin, because the insertion delay is about half
the period. Inputs may arrive up to 450 ps (weights) or 400 ps (activations)
after that mean edge, and results are valid until 400 ps before the next
one. A neighbouring block must therefore clock its registers on these ports
with the same latency as ours at every corner, or the budgets do not hold.
The hand-off SDC (`kericho_wdu.handoff.sdc`, written by
`scripts/handoff_sdc.py`) states that latency for each corner, selected by
`HANDOFF_CORNER`:

.. list-table:: Clock latency a neighbour must match (ps, mean arrival at our registers from our clock pin)
   :header-rows: 1

   * - Corner
     - `core_clk` mean
     - early / late
     - `ring_clk` mean
     - early / late
   * - SS
     - 502.7
     - 465.8 / 539.5
     - 64.1
     - 57.9 / 70.2
   * - TT
     - 407.5
     - 378.4 / 436.7
     - 47.5
     - 43.3 / 51.7
   * - FF
     - 357.9
     - 332.7 / 383.2
     - 38.8
     - 35.5 / 42.0

These figures were measured by `scripts/handoff_sdc.sh` on the routed and
extracted assembly.

The hand-off SDC needs none of the sign-off tool's helpers. Its port delays
include the latency explicitly (`-network_latency_included`), and flat timing
of every external port with it agrees with the sign-off constraints within
1 ps in both modes at SS and FF (0.11 ps and 0.06 ps at most). Note that sign-off times an output against
the reference register's late arrival for setup and its early one for hold,
so the output budgets are easier than a neighbour with its own on-chip
variation would see, by the difference between the late and early latency
(about 74 ps at SS and 51 ps at FF on `core_clk`).

Resets
------

`rst_n` and `ring_rst_n` are asynchronous, active low, and must be held for
at least four cycles of their own clock with that clock running. The core's
ports open within 64 core cycles after `rst_n` rises. A ring reset leaves the
core running and a core reset leaves the ring running.

Register ring
-------------

The sixteen front ends sit on one daisy chain on `ring_clk`: `ring_out_*` of
one front end goes to `ring_in_*` of the next, and the host addresses front end
`n` of the chain with hop count `n`. Responses travel on to the end of the
chain. The ring ports have 5 ns budgets on the 10 ns ring clock.

Scan
----

Five chains: chains 0 to 3 on `core_clk` run through all eight slices in
chain order and then through the top logic, and chain 4 holds the `ring_clk`
flip-flops. `test_mode` is held at 1 for the whole scan test and at 0 in
mission mode. `scan_en` is held at 0 in mission mode. In scan test it is
high for the shift cycles and low for capture, and each change must settle
at the pin within 0.3 ns after the mean clock edge of our registers, because
its paths into the `ring_clk` flip-flops are crossings that the sign-off
bounds at one core period. A retiming flip-flop beside each front end is the
usual way to meet that window. Chain `c` (0 to 3) enters slice 0 straight
from `scan_in[c]`, holds 1,437 or 1,438 flip-flops in each slice and then
about 1,746 of the top's flip-flops, about 13,250 in all, and leaves through
an output buffer at `scan_out[c]`. Chain 4 holds the 95 ring flip-flops and
ends in a lockup latch. Every slice segment ends in a lockup latch, so the
next slice, or the top's first flip-flop of the chain, may be clocked later.
A chain inverts at every flip-flop (ASAP7's scan flip-flop has only an
inverted output), and the tester must take the chain's parity from the
netlist, as `scripts/scan_shift.py` does. Shift runs at up to 100 MHz.

The top's flip-flops come last, so the slices' scan inputs stay wired to the
ports as in the RTL, and each core scan output is driven by a top flip-flop
near the south edge rather than by slice 7's lockup latch in the middle of
the die. In mission mode the scan outputs then carry the top's register
values with an ordinary clock-to-output delay.

Estimates
---------

These figures rest on models rather than on the layout alone, and should be
read as estimates:

* every path that touches an SRAM, because the kit's SRAM views are
  typical only (sign-off derates them by 10%),
* the power and IR figures, for the reasons above,
* the SRAMs' layout, which the kit does not ship: their cells are empty in
  the GDS, and the merged GDS check accepts them empty by name.

Hand-off views
--------------

`make` writes the views into `build/handoff/`:

.. list-table::
   :header-rows: 1

   * - View
     - Slice (`wdu_slice/`)
     - Front end (`kericho_wdu/`)
   * - Layout
     - GDS
     - GDS with the eight slice layouts merged in, checked by `scripts/check_merged_gds.py`
   * - Abstract
     - LEF
     - LEF
   * - Timing
     - Liberty for SS, TT and FF, each written with one corner loaded, from the mission-mode constraints without driving cells and with `scan_en` and `test_mode` free
     - the same, with `scan_en`, `test_mode` and `scan_in` free
   * - Netlist and parasitics
     - Verilog, SPEF
     - Verilog, SPEF
   * - Constraints
     - `wdu_slice.sdc` (func and shift modes, the per-slice budgets)
     - `kericho_wdu.handoff.sdc`
   * - Reports
     -
     - flat timing of the assembly (`flat_timing/`, with the worst path of each class in `flat_excerpts.rst` and the per-instance hop table in `instance_table.rst`), the pin table

Because the test inputs are left free, the views carry setup and hold checks
on `scan_en` and `scan_in` of both levels and on the front end's `test_mode`,
and the view target fails if a view lacks them
(`build/handoff/kericho_wdu/view_arcs.txt`). Their values are path delays,
so they hold for the shift clock as well as the mission clock. The slice's
`test_mode` drives no logic and has no checks. The slice's views are the ones the top is built and signed off with. One set
of slice constraints serves all eight placements; the per-instance table of
the flat timing shows each instance's worst hop in and out, setup at SS and
hold at FF in both modes (`build/handoff/flat_timing/instance_table.rst`, and
in `runs/release_1_1.rst`).

The H-tree is built by `flow/kericho_wdu/htree.tcl` at the start of the
clock tree stage. It finds the slices, their clock pins and the channel
between the two rows by query, places the trunk, middle, pair, column and tap
buffers on the channel's centre line, connects them, legalises them with
every other cell held, and gives the nets above the taps their wide rule.
`flow/kericho_wdu/post_cts.tcl` then trims the taps, first by size and then by
moving them along their nets, until the eight arrivals lie within 10 ps at SS
(half the 20 ps limit, to leave room for routing). On a changed floorplan the
script runs again with the clock tree stage (`make top-cts`), which also
writes the eight arrivals at SS and FF (`scripts/tap_arrivals.tcl`, logs
`tap_arrivals_slow.log` and `tap_arrivals_fast.log`). The flat timing of the
routed assembly gives them at SS, TT and FF.
