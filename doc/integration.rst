Kericho-WDU integration notes
=============================

These notes are for the team that places sixteen Kericho-WDU front ends on
the die. The ports, beat formats and registers are in the interface
specification, and the sizes and budgets in the plan.

Outline and pins
----------------

The front end is a hard block of 693.58 x 317.52 um. Weight, activation and
result pins are on the west edge (M4 and M6), and the ring, test, reset and
clock pins on the south edge under the top column, with `core_clk` at the
southwest corner. Signals route up to M7 inside the block. M8 and M9 carry the
power mesh, which the package feeds through bumps on a 50 um grid for each
rail. The outline was fixed at the RTL freeze (commit e72aa4d), and sign-off
holds the block to it (at most 220,230 um2, and 23,520 um2 for the slice).

Clocks and port timing
----------------------

`core_clk` runs at 1.0 GHz in mission mode and 100 MHz in scan shift, and
`ring_clk` at 100 MHz in both. The two clocks are asynchronous and may come
from unrelated sources.

Port delays count from the mean clock arrival at the block's own port
registers, not from the clock pin, because the insertion delay inside the
block is half the period: on the ninth pass's routed top the latest
flip-flop is 568.5 ps from `core_clk` at SS, and the top's registers sit at a
mean of 501.9 ps (flat timing and sign-off's clocks check,
`runs/ninth_pass.rst`). Inputs may arrive up
to 450 ps (weights) or 400 ps (activations) after that mean edge, and results
are valid until 400 ps before the next one. A neighbouring block therefore
has to clock its registers on these ports with the same latency as ours, at
every corner, or the budgets do not hold. The hand-off SDC will state that
latency for each corner as the neighbours' clock latency, measured after the
block's clock tree. `make` writes the mean of each corner beside the top's
Liberty views (`kericho_wdu_CORNER.insertion`).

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
chain.

Scan
----

Five chains: chains 0 to 3 on `core_clk` run through all eight slices in
chain order and then through the top logic, and chain 4 holds the `ring_clk`
flip-flops. `test_mode` is held at 1 for the whole scan test and at 0 in
mission mode. `scan_en` is held at 0 in mission mode. In scan test it is
high for the shift cycles and low for capture, and each change must settle
at the pin within 0.3 ns after the mean clock edge of our registers, because
its paths into the `ring_clk` flip-flops are crossings that the sign-off
bounds at one core period. Chain `c` (0 to 3) enters slice 0 straight from `scan_in[c]`,
holds 1,437 or 1,438 flip-flops in each slice and then about 1,746 of the
top's flip-flops, about 13,250 in all, and leaves through an output buffer
at `scan_out[c]`. Chain 4 holds the 95 ring flip-flops and ends in a lockup
latch. Every slice segment ends in a lockup latch, so the next slice, or the
top's first flip-flop of the chain, may be clocked later. A chain inverts at
every flip-flop (ASAP7's scan flip-flop has only an inverted output), and the
tester must take the chain's parity from the netlist, as
`scripts/scan_shift.py` does. Shift runs at up to 100 MHz.

The top's flip-flops come last, so the slices' scan inputs stay wired to the
ports as in the RTL, and each core scan output is driven by a top flip-flop
near the south edge rather than by slice 7's lockup latch in the middle of
the die. In mission mode the scan outputs then carry the top's register
values with an ordinary clock-to-output delay.

Hand-off views
--------------

`make` writes the views of both levels into `build/handoff/`: for each level
its GDS, its abstract LEF, a Liberty view for SS, TT and FF (each written in
a session with only that corner loaded, from constraints without driving
cells), its netlist, its SPEF and its SDC. The slice's views are the ones the
top is built and signed off with. What is not yet met in these views is
listed in `signoff/pending`.
