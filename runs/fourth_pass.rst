Fourth pass: slice port buffers, the trunk on M7 and the top's repairs
=====================================================================

This pass took the slice trial of the third pass (BUFx4 port buffers, no
buffer removal in timing repair) into the slice flow, moved the H-tree's
vertical trunk to M7, and changed the top's clock tree and global-route
repair. Runs used 8 threads for the main build and 4 to 6 for trials beside
it.

Slice hop inputs
----------------

On the routed trial, 150 of the 562 hop input registers missed hold at FF
(sign-off's SPEF, one corner a session). The same endpoints had plenty of
setup slack at SS, so the window was not the limit:

.. code-block:: text

   endpoint            hold FF   setup SS   (ps)
   beat_data[455]      -30.7     129.4
   beat_data[483]      -30.2     125.3
   beat_data[491]      -30.0     132.3
   beat_data[476]      -24.0     110.5

On the worst path the capture register's clock arrives 28.9 ps after the
reference register's at FF (170.9 against 142.0 ps with OCV), and the data
path is two BUFx4 cells, one of them SLVT (34 ps in all).

The first run of this pass repaired hold at global route on every endpoint,
hop inputs included. `repair_timing` added no cell there and stopped:

.. code-block:: text

   final |       0 |       0 |            0 |    +0.2% | -29.438 | -1867.249 | chain.beat_data[66]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

On that path setup had 138.4 ps at SS on the same parasitics. A scripted
pass then put a delay cell (BUFx2 up to HB4xp67) beside each short hop
register's D pin and stepped it up or down by the slacks. It met hold on the
estimates,

.. code-block:: text

   [INFO FLW-0976] hop input hold: 535 delay cells added, 8 stepped back, in 5 rounds, 345 set by setup; 0 registers short of hold, worst hold 3.1 ps, worst setup -21.9 ps

but detailed routing ended at 1,081 markers (465 end-of-line keep-out, 324
shorts), all within 10 um of the west edge between y 90 and 150 um, where the
hop pins, port buffers, tree-stage hold cells and registers already crowd.
A first version that deleted cells it no longer needed crashed the global
router's incremental update (signal 11 in `GlobalRouter::addDirtyNet`). The
pass was taken out, and the slice flow is now the trial's: the committed
settings equal those of the third pass's trial. The signed-off slice
database is that trial's routed database, copied into the flow's folder with
the stage digests of the committed inputs written beside it, not a rebuild
from this commit; a clean build reruns it. Hop-input hold at FF stays open
at -30.7 ps (153 endpoints in sign-off, 150 in the per-endpoint session
above).

Top clock tree
--------------

The long leaf nets of the top logic's tree are split in two (post_cts.tcl).
A first version gave only the far half a buffer. The branch balancing then
lifted the near half, which lifted the far half too, one buffer a round:

.. code-block:: text

   [INFO FLW-0965] branch round 4: latest group at 578.9 ps, 97 delay buffers added
   [INFO FLW-0965] branch round 9: latest group at 661.8 ps, 98 delay buffers added
   [INFO FLW-0966] 911 branch delay buffers, group means 637.5 to 678.9 ps at SS

With a buffer for each half the balancing settled as before (326 buffers on
the third pass's placement). The top tree now aims 12 ps past the slices
instead of 25.

H-tree trunk on M7
------------------

`trunk_guides.tcl` moves the trunk's M5 guide to M7 before detailed routing.
On the third pass's global routing (`clknet_clock_trunk_1`, 156.8 um):

.. code-block:: text

   [INFO FLW-0994] trunk guides: 1 runs, 156.8 um moved to M7
   [INFO DRT-0199]   Number of violations = 0.
   Layer M6   :  0.29um
   Layer M7   : 155.39um

A second trial also moved the 3 to 6 um hops from each column split across
the channel (13 runs, 188.7 um) and routed with no marker as well. Three of
the four column nets then ran 4.6 um on M7, and the router took the fourth
(`clknet_clock_column_2`) to M2 and M3 (5.2 um on M3). The flow moves only
the trunk so far.

Top global route
----------------

A trial on the third pass's placement showed that a `repair_design` after
the hold repair finds no slew to repair on global-route parasitics, while 11
HB cells still drove more than 30 um (hpwl 63 to 68 um, the activation
inputs' hold cells). The stage now moves such cells beside their loads after
the stock repairs, then repairs setup and hold again.

On the fourth pass's placement the first global route overflowed M5 at the
east margin with the platform's 25% off every layer:

.. code-block:: text

   M5              797839        137925           17.29%             1 /  9 / 17486
   M7             3617918         34481            0.95%             0 /  2 / 1316
   [ERROR GRT-0116] Global routing finished with congestion.

The turn's 560 hop nets climb there from slice 3 to slice 4 on M3, M5 and
M7, and the margin holds no cells, so those three layers lose 15% instead.

Slice sign-off
--------------

`signoff run signoff/wdu_slice.toml -j 6 --record` on the slice built with
the trial's settings, after the pending list was renewed:

.. code-block:: text

   SIGNOFF OPEN wdu_slice (not signed off): 22 passed; open: routing, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - Fourth pass
   * - setup at SS
     - -131 ps (scan enable, 267 endpoints)
     - -3.5 ps (3 endpoints inside the slice)
   * - output setup at SS
     - -118 ps (78 hop outputs)
     - met
   * - hold at FF
     - -43 ps (369 hop inputs)
     - -30.7 ps (153 hop inputs)
   * - router markers
     - 40 (10 shorts)
     - 19 (4 shorts)
   * - DRC markers of the deck
     - 9
     - 0
   * - electrical slew at SS
     - 0.47 ns on 106 pins
     - 0.337 ns on 4 pins
   * - clock slew at TT
     - met
     - 60.4 ps on 2 pins (limit 60)
   * - IR drop, power
     - 0.31%, 52.3 mW
     - 0.29%, 52.5 mW

Seventeen of the 19 markers sit in one cluster beside the bank SRAMs (x 58.8
to 59.2 um, y 89.7 to 100.6 um).

Top
---

The top was built again on the new slice views. Its clock tree put the top
registers at 570.3 ps at SS on the estimate (aim 584.6 ps), with 272 branch
delay buffers. Its global-route stage then failed at its end:

.. code-block:: text

   [INFO RSZ-0032] Inserted 6830 hold buffers.
   Took 5154 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   [INFO FLW-0978] hold cells moved beside their loads: 0 in 0 rounds
   Repair antennas...
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

With overflow left, the antenna step drops the global routes, as it did in
the slice, whose flow skips it. The top's stage now skips it too (ASAP7 has
no antenna rules). The hold repair took 86 minutes against 15 on the third
pass, stuck at -20.2 ps on the scan input of
`u_weight_ingress.g_slot[0].data_q[501]` for most of it. There was no time
left for another route, so the fourth pass has no routed top, no top
sign-off, no flat timing and no own checks on the assembly. The top's figures and
pending rows are still the third pass's. The new slice's BUFx4 port buffers
should remove the 3-to-4 turn's flat setup miss, which came from the HB3xp67
port buffers. That is not yet measured.
