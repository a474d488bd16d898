Ninth pass: test controls, scan-enable trees, FIFO clock gates and a hold ECO stage
===================================================================================

This pass works on the closure list of the eighth pass. It changes the
constraints of both levels, builds the scan enable's buffer tree by location
at both levels, moves the upper header SRAM off the lower one, puts the
result FIFO's clock gates on one branch of the top's tree and adds a hold
ECO stage to the top. The slice was built again from synthesis and the top
from its slice views.

Test controls
-------------

The two levels constrained `scan_en` and `test_mode` differently. The
slice's mission mode timed both as 1 GHz inputs from a 500 ps budget, which
is where its 72 setup misses of the seventh pass came from, while the top's
mission mode held them at 0, so flat timing never saw those paths. Both
shift modes held `scan_en` at 1, so its change between shift and capture was
timed nowhere.

Now mission mode holds both low at both levels, and the benches check that
the bench drives them low in every functional run (the check was seen
failing with `scan_en` driven high, `signoff run --only bench`). Shift mode
holds `test_mode` high and times `scan_en` on the shift clock: the top takes
it up to 0.3 ns after its mean edge, and a slice from 0.1 to 2 ns. The
flows leave `scan_en` free in mission mode, with the whole cycle for setup
at the slice and no setup at the top, so that hold repair still sees the
scan paths. The slice's scan ports got shift budgets that add up with the
lockup latch opening at 5 ns: 5.5 ns in and 5.32 ns out (review row F1).

Before the change, the eighth pass's slice arrival of `scan_en` at the slice
pins was measured in the assembly (flat, 6_final netlists and SPEF):

.. code-block:: text

   slice 4 u_slice4/input567/A max 2970.7 ps (SS)      top's repair-built chain, 40 buffers deep
   slice 7 u_slice7/input567/A min 1521.4 ps (FF)

That chain was far too slow for the crossings into the ring domain's scan
flip-flops: with the new shift constraints, flat timing of the eighth pass's
layout read -1950.5 ps at SS on 95 of them (`set_max_delay` of one core
period) and -31.5 ps of hold at SS on the enable's first top flip-flops, so
the top got a tree of its own as well.

Scan-enable trees
-----------------

`flow/common/scan_enable_tree.tcl` collects the enable's pins through the
buffers that timing-driven placement kept, removes those buffers, and
splits the pins by recursive bisection into groups of at most 24 within
24 um, each with a BUFx6f at its centre, then groups of 8 within 60 um
(BUFx12f) and 120 um (BUFx16f), up to one buffer beside the port buffer.

.. code-block:: text

   slice: [INFO FLW-1026] scan-enable tree: 144 placement buffers removed
          [INFO FLW-1025] scan-enable tree: 293 buffers in 4 levels for 5758 pins
   top:   [INFO FLW-1026] scan-enable tree: 147 placement buffers removed
          [INFO FLW-1025] scan-enable tree: 677 buffers in 6 levels for 7129 pins

At the slice's tree stage the worst slew on the enable's tree was 96.7 ps at
SS on the placement estimate (limit 320 ps).

Slice
-----

The slice was built from synthesis three times before it reached GDS. The
first build put the tree's last buffer at the middle of the slice and took
the port buffer out with the placement buffers; the second kept the port
buffer and put the last buffer beside it. Both gave the same global routing,
with an overflow of 102 where the seventh pass had none, all of it
horizontal congestion on M2 and M4 in the gcell column at x = 148.2 to
148.8 um beside the east pin band:

.. code-block:: text

   M2   501926   166337   33.14%   2 / 0 / 57
   M4   490104   212894   43.44%   2 / 0 / 44
   Total                           5 / 0 / 102

Counting the nets whose M2 or M4 guides pass that column gave 1,645 against
1,552 on the seventh pass's slice: 31 nets of the new tree's leaves, 76 more
HB4xp67 nets and 30 more BUFx2 nets. The cause is not settled. A minimum of
0 on the enable was suspected first, but raising it to 0.1 ns changed no
figure of the build (3,782 hold endpoints and 2,930 hold buffers at the tree
stage both times), so the reason given in that commit was wrong. The minimum
stays, because the top delivers the enable later than that, and the
constraints' comment was corrected after the build.

The hop stage then stopped twice in its repair on the extraction:

.. code-block:: text

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -97.201 | -1420.2 | -1166.7 | 35 | chain_out_data[353]
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Starting the incremental global route before the scan input cells move did
not help. The repair's first move had removed a buffer; with buffers kept,
as at global routing, it met setup (+3.3 ps) and hold (+2.5 ps) on the
extraction with 34 threshold swaps, and the full detailed route of the hop
stage ended with no marker. The final stage swapped 26 cells.

Sign-off of that slice (`signoff run signoff/wdu_slice.toml -j 6 --record
--out build/signoff_slice9`, commit 9d66e2d's layout):

.. code-block:: text

   PASS  lvs, drc, ir, clocks, sdc, constrained, exceptions, goals (die_area_um2 23,519)
   OPEN  electrical   7 of 13 items passed
   FAIL  slack        34 of 37 items passed
   fail output_setup/func/SS: -0.021401 ns (at least 0), chain.chain_out_data[353]$_DFF_P_/QN to chain_out_data[353]; 4 of 566 endpoints miss
   fail slew/func/SS: 27 pins over; worst banks.high_line[91]$_DFF_P_/D 0.4388 ns (at most 0.32)
   FAIL  routing      6 of 7 items passed: nothing fails under the pending row wdu_slice:routing:*
   figures: cell_area_um2=4925 power_mw=53.066 setup_slack_ns=-0.021401 hold_slack_ns=0.002176
   SIGNOFF FAIL wdu_slice (not signed off): 25 passed; failed: routing, slack; open: electrical

The router marker at the header SRAM pin is gone, and with it the pending
row. The scan enable's 72 setup misses are gone (mission mode holds it), and
no pin of its tree is over the slew limit any more. New are 4 output setup
misses (-21.4 ps at SS) and 27 slew pins (0.4388 ns at SS) on data nets
beside the east pin band, where chain_out_data[353]'s register drives 18.3
fF on a net 6 um across: the routes detour round the congestion that global
routing left there. Both are in `signoff/pending` with their figures.

With the pending rows renewed, `--only slack,electrical,routing` gave routing
PASS and slack and electrical OPEN.

Top
---

The top was built from its slice views on the seventh pass's slice (its
database and GDS, rebuilt byte for byte in the eighth pass), because the
new slice came too late for it: `make top-final NUM_CORES=6
SLICE_RESULTS=<the seventh pass's slice>`, with the files of commit 8b38603. The result FIFO's gates moved onto one
branch and were trimmed:

.. code-block:: text

   [INFO FLW-0958] u_result_unit.result_fifo.g_*: 22 clock gates under clkbuf_1_1_0_clknet_clock_tap_top, 6 moved there
   [INFO FLW-0959] u_result_unit.result_fifo.g_*: 16 delay buffers, gate means 538.8 to 549.2 ps at SS (spread 10.5 ps, 17.9 before)
   [INFO RSZ-0032] Inserted 5429 hold buffers.        (tree stage; 5,368 in the eighth pass)
   [INFO RSZ-0032] Inserted 170 hold buffers.         (global routing; 249 in the eighth pass)

Global routing had no overflow and detailed routing ended with no marker.
The hold ECO stage then timed the routed top one corner and mode a session:

.. code-block:: text

   mode   corner check      worst   < 0 < margin
   func   SS     setup      2.660     0        1
   func   FF     hold      -1.997     1        1
   shift  SS     setup   -323.417    95       95
   shift  FF     hold      -1.997     1        1
   Cells chosen (1):
   u_activation_ingress.g_slot[0].data_q[130]$_DFF_P_/SI   HB1xp67_ASAP7_75t_R   -2.0 -> 26.9

No result FIFO path was below the margin. The one cell went in, but the
detailed route of its two nets ran over the whole die: 149 markers after
the first iteration and 143 after the second, then DRT-1231 on a FIFO scan
pin and a restart. After 57 minutes the stage was stopped, and the final
stage ran on the routed database without it (the stage's own figures above
are before the cell). The shift-mode misses are the scan enable's paths into
the 95 ring-domain flip-flops, where the crossings' one-period bound holds
the 0.3 ns budget and the balanced tree took about 0.95 ns. A branch of
their own from the port buffer is committed after this build (113 ps at SS
on a placement trial); it is not built yet.

Sign-off's slack, clocks and electrical checks on that top
(`signoff run signoff/kericho_wdu.toml -j 8 --only
slack,clocks,electrical,goals --out build/signoff_quick_top`):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  slack        32 of 36 items passed
   fail setup/shift/SS: -0.24137 ns (at least 0), scan_en to u_register_ring.ring_stop.ring_out_data[46]$_DFFE_PP_/SE; 95 of 25837 endpoints miss
   fail setup/shift/TT: -0.059937 ns (at least 0), scan_en to u_register_ring.ring_stop.ring_out_data[37]$_DFFE_PP_/SE; 95 of 25837 endpoints miss
   fail hold/func/FF: -0.001997 ns (at least 0), u_activation_ingress.held[0]$_SDFF_PP0_/QN to u_activation_ingress.g_slot[0].data_q[130]$_DFF_P_/SI; 1 of 18700 endpoints miss
   ERROR goals: no figure die_area_um2 (a run of these checks alone measures no area)

Port skew is 28.2 ps (40.7 in the eighth pass), the top's clock skew 48.0 ps
and its mean latency 501.9 ps. The goals need a whole run. The pending rows
were renewed with these figures, and the full sign-off of this top was not
run.

Flat timing of this assembly (`scripts/flat_timing.sh --slice-db <the
seventh pass's slice> --out build/own_checks9/flat`):

.. code-block:: text

   func   SS  setup WNS 17.3 ps   hold WNS 20.2 ps  worst hop setup 351.6 ps, hold 57.3 ps             PASS
   func   SS  clocks: insertion 568.5 ps (limit 600), skew 73.2 ps (limit 100), tap spread 4.8 ps      PASS
   func   FF  setup WNS 221.7 ps  hold WNS -2.0 ps (1 endpoint)  worst hop hold 17.5 ps (u_slice7 -> top)  FAIL
   shift  SS  setup WNS -241.4 ps (95 endpoints)  hold WNS 20.2 ps                                   FAIL
   shift  FF  setup WNS 30.8 ps   hold WNS -2.0 ps (1 endpoint)                                       FAIL

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth pass
     - Ninth pass
   * - top hold at FF (sign-off)
     - -3.9 ps, 26 FIFO endpoints
     - -2.0 ps, 1 scan endpoint
   * - top setup at SS, mission mode
     - 19.9 ps
     - 2.7 ps (hold ECO stage's measurement)
   * - shift mode setup at SS
     - not timed (enable held)
     - -241.4 ps, 95 ring enable pins
   * - port skew, clock slew
     - 40.7 ps, met
     - 28.2 ps, met
   * - insertion, skew across the hierarchy, taps
     - 580.8, 79.6, 4.9 ps
     - 568.5, 73.2, 4.8 ps
   * - flat setup at SS, mission mode
     - 17.3 ps
     - 17.3 ps

Hold-cell area by class
-----------------------

`scripts/hold_classes.tcl` splits the hold cells of each level by what they
reach. On the eighth pass's databases (the seventh pass's slice and the
eighth pass's top), 3,496.6 of 43,969.6 um2 of cells are hold cells (7.95%):

.. list-table::
   :header-rows: 1

   * - Class
     - Slice (cells, um2, share of slice)
     - Top (cells, um2, share of top)
     - Assembly (um2, share)
   * - hop inputs
     - 800, 81.6, 1.68%
     - 3, 0.3, 0.01%
     - 653.5, 1.49%
   * - SRAM inputs
     - 31, 3.2, 0.06%
     - 0
     - 25.3, 0.06%
   * - scan paths
     - 1,519, 155.0, 3.18%
     - 5,571, 568.6, 11.39%
     - 1,808.8, 4.11%
   * - top registers
     -
     - 7, 0.7, 0.01%
     - 0.7, 0.00%
   * - other
     - 1,071, 109.3, 2.24%
     - 1,311, 133.8, 2.68%
     - 1,008.3, 2.29%
   * - total
     - 3,421, 349.1, 7.17%
     - 6,892, 703.4, 14.09%
     - 3,496.6, 7.95%

Almost every hold cell is an HB4xp67, worth about 40 ps at FF, while the
scan paths need a median of about 46 ps of hold slack. Against a need of
10 ps of hold at FF in the worse mode, taking out cells that leave more than
that would give back about 750 um2 (to 6.35%), and smaller delay cells in
place of the rest about 1,411 um2 (to 4.90%). These are first-order figures
at FF only, each chain judged alone; the give-back was not carried out, so
no area was taken back in this pass. Most of the top's "other" class (1,257
cells) sits on the weight and activation inputs.

What ran and what did not
-------------------------

The top was not built on the new slice, and no top was built with the ring
branch. The top's full sign-off (DRC, LVS, IR, goals, record) and the own
checks other than flat timing (cell shares, outline, scan shift) did not run
on this top, so its hold-buffer and SLVT shares are not measured; the hold
cells of the new slice after its tree stage were 2,930 (6.20% of its cells,
against 5.96% to 6.35% in earlier passes). The hold ECO stage's check after
the reroute never ran on a real layout, only on the hand-written cases in CI.
The design review of this pass's changes (rows H1 to H10) came from a fresh
reading of the requirements and the changed plan. The H-tree's column hops
stay on M5: `scripts/htree_layers.tcl` on the eighth pass's top gave 17.6 um
of M5 over the hops from the column splits to the taps (1.78 to 2.35 um a
run), besides the trunks on M6 (980.4 um) and M7 (155.2 um), so review row
D7 stays open.
