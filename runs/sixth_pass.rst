Sixth pass: hop input cells on the extracted slice, threshold-voltage repair
==========================================================================

The slice was built on from the fifth pass's committed route stage, whose
stamp still held: the new hop stage reads that stage's routed database, and
every later stage of both levels ran again with `make signoff
SIGNOFF_FLAGS=--record` at 8 threads.

Hop inputs
----------

Timed from the extracted slice (`6_final.spef`, which equals sign-off's
parasitics input for input), every hop input had a window wide enough for
some pair of masters of the widths already placed on its hold cell and port
buffer. The fifth pass's figures and the choice, from the stage's log:

.. code-block:: text

   [INFO FLW-0992] hop inputs, routed: slow now: hold -34.0 ps (36 below 0), setup -61.7 ps (21 below 0)
   [INFO FLW-0992] hop inputs, routed: typical now: hold -39.9 ps (51 below 0), setup 35.1 ps (0 below 0)
   [INFO FLW-0992] hop inputs, routed: fast now: hold -45.4 ps (238 below 0), setup 82.0 ps (0 below 0)
   [INFO FLW-0992] hop inputs, routed: slow chosen: hold 33.4 ps (0 below 0), setup 4.0 ps (0 below 0)
   [INFO FLW-0992] hop inputs, routed: fast chosen: hold 4.0 ps (0 below 0), setup 108.7 ps (0 below 0)
   [INFO FLW-0995] hop inputs, routed: 434 cells swapped, 483 nets with new pins

Threshold swaps alone (same pins, no routing) would have left 174 inputs
short, up to 37 ps at FF, so 244 cells took the other master of their width
(mostly a BUFx4 port buffer becoming an HB4xp67).

Three ways of routing the changed nets were tried on the same database:

.. list-table::
   :header-rows: 1

   * - Routing after the swaps
     - Result
   * - the 483 nets alone, after extraction in the same session
     - 784,735 markers in the first iteration: extraction drops the router's patches
   * - the 483 nets alone, extraction on a copy
     - 1,322 markers after the first iteration, 250 left after 20 (shorts and
       end-of-line spacing at the west hop pins); one untouched pin lost its
       access point (DRT-1231) and its net was routed again
   * - every wire removed, routed again from the global routes
     - 20,857, 6,248, 5,243, 843, 342, 156, 111, 58, 53, 53, 17 markers
       (10 iterations, 39 min at 8 threads)

The stage uses the last. The new routes moved the hop inputs again, and a
second round with threshold swaps only (5 cells) closed them:

.. code-block:: text

   [INFO FLW-0992] hop inputs, rerouted: slow now: hold 34.4 ps (0 below 0), setup -0.5 ps (1 below 0)
   [INFO FLW-0992] hop inputs, rerouted: fast now: hold 0.1 ps (0 below 0), setup 108.1 ps (0 below 0)
   [INFO FLW-0996] hop inputs after the repair: slow now: hold 34.4 ps (0 below 0), setup 5.3 ps (0 below 0)
   [INFO FLW-0996] hop inputs after the repair: typical now: hold 13.1 ps (0 below 0), setup 75.1 ps (0 below 0)
   [INFO FLW-0996] hop inputs after the repair: fast now: hold 2.5 ps (0 below 0), setup 108.1 ps (0 below 0)

The full route left 17 router markers against the fifth pass's 3.
