Top clock tree, routing and layout
==================================

The top was placed with its scan chains, given its H-tree and the tree of
its own logic, routed on M2 to M7 and finished to GDS with the routed slice
merged in. The slice views were those of the routed slice before any ECO
(`runs/slice_route.rst`). 4 threads up to global routing, 8 for detailed
routing.

Scan and placement
------------------

.. code-block:: text

   [INFO FLW-0903] scan swap: 7080 flops swapped, 4 kept, 4 plain flops left
   [INFO FLW-0936] scan chain 0: 1746 top flops, then slices 0 to 7
   [INFO FLW-0936] scan chain 4: 95 ring flops

The four kept flops are the reset synchronizers. With the scan enable timed
as a core input in the flow (so that repair sees the scan paths), its fanout
of 7,000 pins missed setup by 533 ps at placement. Both signed-off modes hold
it constant, so the flow's SDC now takes its own paths out and keeps the scan
paths behind it.

Clock tree
----------

The H-tree is built of SLVT BUFx16f with BUFx24 taps. The top logic's tree
below the ninth tap is balanced against the slices: the slice's mean register
insertion, written beside its timing views, is added to the tap arrival.

.. code-block:: text

   Tap spread at SS: 2.6 ps before trim, 2.6 ps after        (taps 360.9 to 363.5 ps)
   [INFO FLW-0962] top registers at 543.1 ps, slice registers at 583.4 ps (taps 361.8 + slice 221.6) at SS
   [INFO FLW-0963] 2 delay buffers ahead of the top tap, top registers at 572.1 ps at SS

Two faults were found on the way. The slice views written so far had no clock
wire parasitics at all, because the estimate skips the nets of an ideal clock
and the clocks were propagated only after it (148 ps of slice insertion at SS
instead of 222 ps). And the H-tree nets bore the names of their driving
buffers, so a SPEF reader took their nodes for pins of those buffers and left
the tap nets partly without parasitics; they are now prefixed `clknet_`.

Insertion from the corner pin is 361 ps to the taps and about 234 ps more to
the slice registers on average, 275 ps to the latest, so the latest slice
register sits near 637 ps at SS against the 600 ps limit (see the flat
figures below).

Routing
-------

Global routing ended with no overflow (M2 to M7 at 9, 16, 12, 14, 1 and 1% of
their capacity). Timing repair there found no setup miss and fixed hold on
8,300 endpoints with 2,275 hold buffers in 21 minutes.

The first detailed route sat between 136 and 107 markers from its 6th to its
15th iteration at 2.5 minutes each, and was stopped; the route now ends after
12 iterations.

With 12 iterations detailed routing ended at 109 markers (58 shorts, 27
spacing, 20 end-of-line keep-outs, 3 rect-only, 1 end-of-line spacing) after
49 minutes on 8 threads, all within 20 um of the west edge, where the
activation and weight pins on M4 and M6 meet the supply straps:

.. code-block:: text

   violations by iteration: 10191 1544 992 194 153 143 142 136 136 116 109 109
   [INFO DRT-0267] cpu time = 04:22:34, elapsed time = 00:49:26, memory = 10976.53 (MB)

Sign-off of the routed top
--------------------------

`signoff run signoff/kericho_wdu.toml` in both modes at SS, TT and FF, with
the slice by its views and its GDS merged:

.. code-block:: text

   fail output_setup/func/SS: -0.21997 ns (at least 0), u_slice7/scan_out[0] to scan_out[0]; 4 of 186 endpoints miss
   fail hold/func/SS: -0.00112 ns (at least 0), act_in_data[174] to u_activation_ingress.g_slot[0].data_q[174]$_DFF_P_/D; 2 of 18682 endpoints miss
   fail port_skew/func/SS/core_clk: 0.069241 ns (at most 0.05), u_result_unit.result_fifo.g_read[2].data_q[8]$_DFFE_PP_/CLK at 0.4614, mean 0.5306
   fail pins: 40 supply pins are on no net of their kind (global_connect ties cells that were added late): clock_pair_west/VDD, ...
   error run: the current of clock_pair_west, clock_middle, clock_trunk_2 and 17 more cannot be counted, since their supply pins are on no supply net
   fail shorts: 1 shorts: VDD to act_in_data[109] to act_in_data[131] to act_in_data[145]
   fail registers: 772 of 7032 registers' next states differ from the RTL: u_register_ring.core_regs.response_data[0], ...
   fail synth/test=workload: %Error: wdu_bank_store.sv:92: Assertion failed in kericho_wdu_tb.dut.u_u_slice0.banks.g_bank[0]

The H-tree script placed its buffers without connecting their supply pins,
which the grid check and the IR run caught; `flow/kericho_wdu/htree.tcl` now
runs `global_connect`, and `make top-supply-connect` joins the pins of this
database in place. The register mismatch against the RTL appears only in the
RTL-to-netlist comparison (the final netlist matches the synthesized one) and
has not been investigated. The gate-level runs start from a random power-up
state, in which a slice's bank-write assertion fires before the chain reset
reaches it. Each miss is in `signoff/pending`.

On the routed and extracted top the top's registers sit at a mean of 510.5 ps
at SS (441 to 553 ps), against the 572 ps that the balancing reached on
placement estimates and the slices' registers near 595 ps; this gap and the
top tree's own spread give the 122 ps of skew across the hierarchy. The
balancing should be done again on the routed clock, or aimed at the slices'
mean with the routing's delay added.

IR drop from the bumps
----------------------

`make top-supply-connect` joined the 40 open supply pins on a copy of the
database, and `signoff run --only grid,power,ir -D stage=6_final_supply`
judged it: the grid passes, and with the bumps on a 50 um grid as sources and
each slice drawing its own run's 52.4 mW at its M5 pins, the drop is far over
the top's 2% share (review rows R14 and S2):

.. code-block:: text

   PASS  power        4 of 4 items passed, 86 s            (power_mw=426.11)
   fail drop/VDD: 7.5931 % (at most 2), 53.2 mV at u_slice5 (432.216, 240.336)
   fail drop/VSS: 4.7139 % (at most 2), 33 mV at u_slice7 (105.624, 240.336)

The worst points lie in the top row of slices, whose SRAMs face the north
edge. The M6 and M7 straps over the slices and the M8 and M9 mesh (1.6 um
straps at 25 um) have to be sized again, the M7 straps first, since they carry
the slices' current from the M9 mesh down to the M6 straps over each slice's
M5 pins.

The flat timing of this layout with the routed slice is in
`runs/flat_timing.rst`.

