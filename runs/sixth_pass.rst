Sixth pass: hop input cells on the extracted slice, threshold-voltage repair
============================================================================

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

Threshold-voltage repair
------------------------

A new step before each level's final report (`flow/common/vt_eco.tcl`,
`scripts/vt_swap.py`) times the filled, extracted database one corner a
session in both modes, with the clock-gate views that sign-off uses, and
swaps cells between the R, L and SL flavours, which share footprint and
pins. It never touches clock-tree cells, registers or macros, and on the
slice it leaves every path from a hop input to the hop stage. On the slice
it made 4 swaps (from its report):

.. code-block:: text

   mode   corner check  worst before     after < 0 before  after
   func   SS     setup       -55.633    -9.412         27     22
   func   FF     hold         -6.779    -6.779          2      2
   round 1: place6675 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL for setup at banks.g_bank[1].payload_high.sram/wd_in[20] (+13.385 ps)
   round 1: wire10232 BUFx12_ASAP7_75t_R -> BUFx12_ASAP7_75t_SL for setup at banks.g_bank[1].payload_high.sram/wd_in[20] (+16.833 ps)

The SRAM write-data path meets setup now. What is left are 22 scan-enable
pins of hop registers at SS (-9.4 ps, every buffer on the path SLVT
already) and 2 scan inputs between neighbouring hop registers at FF
(-6.8 ps, no cell between the registers). The fifth pass's README row
"scan enable met" was wrong: its sign-off had 48 such pins at -11.7 ps
among the 72 setup misses.

Slice sign-off
--------------

`signoff run signoff/wdu_slice.toml -j 6 --record`, run again after the
pending list was renewed (the first run failed only on the DRC row, which
had nothing left under it):

.. code-block:: text

   SIGNOFF OPEN wdu_slice (not signed off): 23 passed; open: routing, lvs, slack, electrical
   fail setup/func/SS: -0.009412 ns (at least 0), scan_en to chain.beat_data[121]$_DFF_P_/SE; 22 of 17971 endpoints miss
   fail hold/func/FF: -0.006779 ns (at least 0), chain.beat_data[331]$_DFF_P_/QN to chain.beat_data[332]$_DFF_P_/SI; 2 of 17971 endpoints miss
   fail slew/func/SS: 7 pins over; worst _39947_/A1 0.407 ns (at most 0.32)
   fail shorts: 5 shorts: chain_in_data[214] to net7465 to net83 to net96, _00250_ to _00251_, ...
   PASS  drc          3 of 3 items passed, 796 s

.. list-table::
   :header-rows: 1

   * - Slice
     - Fifth pass
     - Sixth pass
   * - setup at SS, hop inputs
     - -61.7 ps (21)
     - met (5.3 ps)
   * - hold at FF, hop inputs
     - -45.4 ps (238)
     - met (2.5 ps)
   * - setup at SS, other
     - -35.8 ps (SRAM write data), -11.7 ps (48 scan-enable pins)
     - -9.4 ps (22 scan-enable pins)
   * - hold at FF, other
     - -5.6 ps (1 scan input)
     - -6.8 ps (2 scan inputs)
   * - router markers, LVS shorts
     - 3, 1
     - 17, 5
   * - DRC of the deck
     - 2 markers of M4.S.1
     - clean
   * - slew over the limit at SS
     - 4 pins, 0.408 ns
     - 7 pins, 0.407 ns
   * - IR drop, power, utilization
     - 0.30%, 52.9 mW, 54.0%
     - 0.30%, 52.8 mW, 54.0%

The slew misses and the scan-enable and scan-input misses need cells of
another size or new buffers. A repair of that kind fits in the hop stage
ahead of its full detailed route, which now routes every net anyway; it was
not tried in this pass, because a new slice would have needed a new top
build as well.

Top, rebuilt on the new slice views
-----------------------------------

The slice's new views sent the top back to synthesis. Its tree stage now
aims the top registers 5 ps ahead of the slices (it was 12 ps behind), which
took one delay buffer ahead of the top tap where the fifth pass had two:

.. code-block:: text

   [INFO FLW-0962] top registers at 545.3 ps, aim 568.8 ps (taps 361.2 + slice 212.6 + -5.0) at SS
   [INFO FLW-0963] 1 delay buffers ahead of the top tap, top registers at 560.4 ps at SS

Global routing ended with no overflow and detailed routing with no marker
after 7 iterations (50 min at 8 threads, 12 of them beside the CI run). The
threshold repair before the final report made one swap, for hold:

.. code-block:: text

   mode   corner check  worst before     after < 0 before  after
   func   SS     setup        17.003    17.003          0      0
   func   FF     hold          0.315     1.294          0      0
   round 1: input197 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R for hold at u_activation_ingress.g_slot[0].data_q[239]$_DFF_P_/D (+4.012 ps)

The fifth pass's top misses (hold -4.7 ps on the result FIFO, setup -10.2 ps
on `res_out_ready`) did not come back on this build.

Own checks on the assembly
--------------------------

.. code-block:: text

   func   SS  setup WNS -9.8 ps TNS -21.8 ps  hold WNS 12.7 ps  violations 4 setup 0 hold  worst hop setup 369.2 ps (u_slice3 -> u_slice4), hold 60.6 ps (u_slice7 -> top)
   func   SS  clocks: insertion 589.3 ps (limit 600), skew 85.6 ps (limit 100), tap spread 4.9 ps (limit 20)  PASS
   func   FF  setup WNS 208.8 ps TNS 0.0 ps  hold WNS -6.8 ps  violations 0 setup 24 hold  worst hop setup 613.0 ps (u_slice3 -> u_slice4), hold 22.2 ps (u_slice7 -> top)
   PASS hold_area: flat: 3505.8 of 43884.7 um2 of standard cells, 7.99%, limit under 8%
   PASS slvt_share: flat: 31197 of 289199 standard cells, 10.79%, limit 28%
   PASS scan_slice (26 s), PASS scan_top (1986 s)

Insertion and skew pass now (610.3 and 102.9 ps on the fifth pass): the top
registers lie at 520 to 589 ps from the corner pin at SS against the slices'
504 to 575 ps. The flat setup misses are the scan hops of chain 1 from each
slice's lockup latch to the next slice's first scan register in mission mode
(worst over the 3-to-4 turn); the flat hold misses are inside the slices.
Hold-buffer area rose from 7.50% to 7.99%, close to its limit, because the
hop stage made many port buffers HB4xp67 cells, which count as hold buffers.

Top sign-off
------------

The flow's `make signoff` started the top's sign-off with the fifth pass's
pending rows, and that run was stopped at once. The rows were renewed from
the threshold repair's own report and single-corner slew sessions on the
new layout, and the sign-off was run again
(`signoff run signoff/kericho_wdu.toml -j 8 --record`):

.. code-block:: text

   SIGNOFF OPEN kericho_wdu (not signed off): 26 passed; open: clocks, electrical
   fail slew/func/SS: 16 pins over; worst u_activation_ingress.g_slot[0].data_q[64]$_DFF_P_/D 0.3563 ns (at most 0.32)
   fail slew/func/TT: 76.697 ps (at most 60), u_weight_ingress.g_slot[1].data_q[452]$_DFF_P_/CLK; 2 of 7096 pins over
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 2357 s

.. list-table::
   :header-rows: 1

   * - Top
     - Fifth pass
     - Sixth pass
   * - setup at SS, hold at FF
     - -10.2 ps, -4.7 ps (49)
     - 17.0 ps, 1.3 ps
   * - DRC of the deck
     - 4 markers (the slice's, inside two slices)
     - clean
   * - clock slew at TT
     - 70.2 ps on 2 pins
     - 76.7 ps on 2 pins
   * - activation-input slew at SS
     - 0.391 ns on 11 pins
     - 0.356 ns on 16 pins
   * - IR drop from the bumps, power
     - 1.86%, 426.8 mW
     - 1.86%, 426.9 mW

What was not done
-----------------

The slice's scan-enable setup, scan-input hold and slew misses need new
buffers or larger cells; the threshold repair cannot reach them, and no
sizing repair ran on the routed slice. The slice's router markers rose from
3 to 17 with the hop stage's full route; no routing repair followed. The
top's two long leaf clock pins and its activation-input wires were not
worked on. The CI dry run ran on commit 71133da; the commits after it change
only records, the README and pending rows.
