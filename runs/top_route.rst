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

TOP_ROUTE_RESULT
