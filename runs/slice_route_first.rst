Slice clock tree and first routing attempt
==========================================

X
flow (RTL of e3880d6), with the hooks `flow/wdu_slice/cts.tcl`,
`post_cts.tcl` and `global_route.tcl` of this commit, NUM_CORES=8. Figures
use placement or global-route parasitics, so they are estimates. The run was
stopped in detailed routing because it was not converging.

Clock tree
----------

An LVT BUFx12 tree with clock wires estimated on M5 and a BUFx12 at the clock
pin. The six SRAM clock pins are taken off the net before the tree and hung
on the ungated part of it afterwards, each through its own buffer, which the
hook moves up or down the tree until the lead at FF is at least 35 ps.

.. code-block:: text

   [INFO FLW-0954] register clock arrival at slow: mean 285.2 ps, 259.8 to 305.1 ps, skew 45.3 ps
   [INFO FLW-0956] hold buffers: 2194, 159.9 um2, 3.44% of 4649.7 um2 of cells
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - register clock arrival, mean (range)
     - 285.2 ps (259.8 to 305.1)
     - 170.0 ps (152.6 to 186.1)
   * - skew at the registers
     - 45.3 ps
     - 33.5 ps
   * - SRAM clock lead ahead of the mean
     - 60.5 to 86.9 ps
     - 39.2 to 58.6 ps

After the SDC was read again against the built tree, repair took setup from
-121.3 ps (mostly `scan_en` into the clock gates' test enables) to 0 ps
(+0.95 ps) with 2,194 hold buffers, 3.4% of the cell area.

Two findings
------------

Hop input hold does not close. All 562 hop input registers still miss hold,
by 62 ps at FF and 69 ps at SS. The SDC asks for 30 ps from the pin to the
register on top of the flip-flop's hold time, the 10 ps uncertainty and
about 40 ps of skew and derate on the slice's own tree, about 78 ps of delay
at FF. The same path has 73 ps of setup slack at SS, and a hold buffer is
about 1.84 times slower at SS than at FF, so repair cannot add the delay
without breaking setup. The slice's 285 ps of insertion, 85 ps over the
plan, makes the clock difference larger than the budget assumed. The hop
budget and the slice tree have to be revisited together.

Routing overflows over the SRAMs. Global routing (capacity cut lowered from
0.25 to 0.10, 15 passes) ended with 4,119 overflow, 3,600 of it on M2:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion.

Placement had put 3,863 cells into the 21.7 um column between the header
stack and bank 1, below the macro tops, 712 of them from the alignment
buffer. Their read-data nets then cross the SRAMs sideways, where M1 to M4 are
blocked. Detailed routing went from 28,231 to 8,727 and 8,464 violations in
three passes of about 8.5 minutes each and was stopped. The next run needs a
placement blockage over that column, or the alignment buffer kept in the
logic band, before routing is judged again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold worst
     - Hold buffers
     - Overflow or DRC
   * - placement, ideal clock
     - 0 (+21 ps)
     - -21 ps at FF
     - 0
     -
   * - clock tree, before repair
     - -121.3 ps
     - -68.7 ps
     - 0
     -
   * - clock tree, after repair
     - 0 (+0.95 ps)
     - -68.7 ps at SS, -62.3 ps at FF
     - 2,194
     -
   * - global route
     - not repaired
     - same
     - same
     - 4,119 overflow
   * - detailed route, pass 2
     - not timed
     - not timed
     - same
     - 8,464 violations, stopped

Not run: timing after routing, GDS, DRC, LVS, power and IR drop, and the full
sign-off of the slice.
