Fifth pass: a clean rebuild, hold repair at the top's clock tree
================================================================

The build folder of the fourth pass was gone, so this pass rebuilt both
levels from the committed files with `make`. The main flow ran at 8 threads;
trials ran beside it at 2 to 4 threads in flow variants of their own, from
copies of the main run's databases.

Slice, rebuilt
--------------

The fourth pass's signed-off slice was a copy of a trial's routed database,
not a rebuild. Built from the committed flow, the slice came out differently:

.. code-block:: text

   detailed_route: 10 iterations, 5 violations left, 2,382 s at 8 threads
   fail setup/func/SS: -0.061731 ns, chain_in_data[284] to chain.beat_data[284]$_DFF_P_/D; 72 of 17971 endpoints miss
   fail hold/func/FF: -0.045435 ns, chain_in_data[437] to chain.beat_data[437]$_DFF_P_/D; 239 of 17971 endpoints miss

Routing improved (3 router markers against 19, one short against four).
Setup misses at SS on 21 hop inputs (worst -61.7 ps) and on 51 write-data
pins of the bank 1 high payload SRAM from `banks.high_pending` (worst -35.8
ps); hold misses at FF on 238 hop inputs (worst -45.4 ps) and one scan input
between two hop registers (-5.6 ps). Two paths from the sign-off's reports
show why both setup and hold miss at the hop inputs:

.. code-block:: text

   setup, SS: chain_in_data[284] -> chain.beat_data[284]                slack -61.7 ps
      reference register clock 246.5 ps, capture register clock 210.9 ps
      chain_in_data[284] (in)            15.7 fF   67.3 ps
      hold7705/Y (HB4xp67_ASAP7_75t_R)            145.2 ps
      input221/Y (BUFx4_ASAP7_75t_L)                40.1 ps

   hold, FF: chain_in_data[437] -> chain.beat_data[437]                  slack -45.4 ps
      reference register clock 141.8 ps, capture register clock 183.6 ps
      hold7390/Y (BUFx4_ASAP7_75t_SL)               13.6 ps
      input391/Y (BUFx4_ASAP7_75t_SL)               13.5 ps

The hop budgets count from a reference register's clock pin, so the input
delay and the capture clock have no common path for reconvergence pessimism
to remove, and the 5% OCV counts in full on both clock paths. The capture
registers stand at the west edge and are clocked later than the reference at
FF. The tree stage's hold repair gave the hop inputs HB4xp67 cells. The
global-route stage leaves the hop inputs out of its hold repair, and its setup
repair (20 ps margin) then turned some of those cells into BUFx4 SLVT, as the
databases show:

.. code-block:: text

   4_cts    hold7390 HB4xp67_ASAP7_75t_R
   5_1_grt  hold7390 BUFx4_ASAP7_75t_SL
   6_final  hold7390 BUFx4_ASAP7_75t_SL

Those inputs miss hold. The inputs that kept their HB4xp67 miss setup at
SS, where the cell takes 145 ps against 45 ps at FF. Three trials followed;
none closed the window.

A trial at the tree stage gave each group of hop input registers on one leaf
a clock buffer of its own, fed from a higher tree node to bring them 12 ps
ahead of the mean at FF (variant `hopclk`). It made them later, not earlier:
all 30 new buffers ran their own wire from the west edge to the same few
higher nodes, which loaded those nodes, and each step up the tree added
wire:

.. code-block:: text

   [INFO FLW-0996] hop input registers: 562, 0 behind a clock gate left on their tree, 30 groups given a buffer of their own
   [INFO FLW-0997] hop round 0: latest group 28.8 ps after the aim at FF
   [INFO FLW-0997] hop round 2: latest group 51.1 ps after the aim at FF
   [INFO FLW-0997] hop round 5: latest group 56.4 ps after the aim at FF
   [INFO FLW-0954] register clock arrival at fast: mean 150.8 ps, 134.4 to 190.3 ps, skew 55.9 ps

against a skew of 25.8 ps at FF without it. The trial's script is not in the
flow.

A second trial (variant `hopbuf`, from the rebuilt slice's tree stage)
repaired the hop inputs at global route after the other endpoints, with the
HB cells barred (`set_dont_use`), so that only plain buffers were left to it:

.. code-block:: text

   [INFO RSZ-0046] Found 551 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -29.435 | -1922.302 | chain.beat_data[66]$_DFF_P_/D
         80 |       0 |      36 |            0 |    +0.1% |  -8.227 | -678.176 | chain.beat_data[417]$_DFF_P_/D
      final |       0 |       0 |            0 |    +0.1% |  -8.227 | -609.426 | chain.beat_data[417]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack min -8.23
   worst slack max 20.25

It stopped at the setup margin (20 ps) with hold still 8 ps short on the
global-route estimates, which understate the lateness of the hop registers'
clock against extraction (their leaves came out up to 17 ps after the mean
at FF extracted, against at most 4 ps on the estimates). So with the capture
registers clocked after the reference, the hop's window at the pin (30 ps at
FF, 250 ps at SS, both against the reference, OCV in full) leaves no room
for the delay cells that the repair can choose on these estimates. The
third trial moved the clock instead.

A third trial (variant `hopclk2`) hung all 562 hop input registers, 30
leaves of them, on one root buffer beside their column, fed from the tree
node that brought them 12 ps ahead of the mean at FF. The tree stage met its
aim, with the mean pulled later afterwards by the SRAM branches and repair:

.. code-block:: text

   [INFO FLW-0997] hop round 2: hop leaves 114.9 ps mean, 119.4 ps latest, aim 117.8 ps at FF, fed from core_clk_regs
   [INFO FLW-0954] register clock arrival at fast: mean 144.3 ps, 118.9 to 160.5 ps, skew 41.6 ps

Routed (15 router markers) and timed with its own extraction, one corner a
session, against the rebuilt slice timed the same way:

.. code-block:: text

                    hold at FF, hop inputs     setup at SS, hop inputs    setup at SS, all
   rebuilt slice    60 endpoints, -33.2 ps     16 endpoints, -56.6 ps     44 endpoints, -56.6 ps
   hopclk2          369 endpoints, -40.4 ps    79 endpoints, -83.7 ps     540 endpoints, -108.9 ps

With the capture clock earlier, the tree stage's hold repair saw fewer short
paths and left more hop inputs without delay, which the global-route stage
does not repair; and setup into the hop registers lost what the clock gained.
The trial is not in the flow. Moving the clock alone does not close the
hop: the hold repair of the hop inputs has to follow it, on parasitics near
extraction's.

Top hold repair at the clock tree
---------------------------------

On the fourth pass the top's global-route stage spent 86 minutes on hold
repair. A trial on the tree stage's database (variant `early`, with slice
views written from the slice's tree-stage database) listed the hold misses
on placement parasitics at FF: 2,821 endpoints at up to -72.1 ps, 1,177 of
them the weight ingress registers behind `wgt_in_data`, whose input delay
counts from a reference register 71 ps earlier at FF with OCV. The same
repair on placement parasitics took 49 s:

.. code-block:: text

   [INFO RSZ-0046] Found 7149 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6794 hold buffers.
   hold repair took 49 s
   worst slack min 9.73

The time at global route went into the incremental routes that follow each
repair, not into the repair. The top's tree stage now repairs hold after
setup. The trial's global-route stage then took 12.7 minutes in all at 4
threads (213 more hold buffers in 98 s). In the first top run:

.. code-block:: text

   [INFO FLW-0962] top registers at 542.9 ps, aim 586.5 ps (taps 361.5 + slice 213.0 + 12.0) at SS
   [INFO FLW-0963] 2 delay buffers ahead of the top tap, top registers at 571.9 ps at SS
   [INFO RSZ-0032] Inserted 6587 hold buffers.
   Took 51 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -hold -verbose
   Insertion 360.6 to 362.5 ps, spread 1.9 ps (limit 20.0 ps)     (taps, SS, estimate)
   Total          9617302        535784            5.57%             0 /  0 /  0     (global route)

Top, first run
--------------

The top then routed with no marker (detailed routing 3,052 s at 8 threads,
trunk guides as on the fourth pass: `clknet_clock_trunk_1` 158.5 um moved to
M7). Its sign-off (`make signoff SIGNOFF_FLAGS=--record`):

.. code-block:: text

   SIGNOFF FAIL kericho_wdu (not signed off): 24 passed; failed: slack, clocks; open: drc, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - Fifth pass, first run
   * - setup at SS
     - -30 ps (4 activation inputs)
     - -13.6 ps (res_out_ready to u_result_unit.credits[4])
   * - hold at FF
     - met
     - -8.5 ps on 131 result FIFO registers (row_q to entry_q)
   * - hold at SS
     - met
     - -4.3 ps on act_in_data[99]
   * - clock slew at TT
     - 64.1 ps on 5 pins
     - 115.8 ps on 8 pins (u_weight_ingress.g_slot[0].data_q[498])
   * - port skew at SS
     - met
     - 62.8 ps (limit 50), same register
   * - electrical slew at SS
     - 0.45 ns on 18 pins
     - 0.387 ns on 14 pins (activation inputs)
   * - router markers, LVS
     - 0, clean
     - 0, clean
   * - DRC markers of the deck
     - 18 inside two slices
     - 4 of M4.S.1 inside two slices (the slice's own marker)
   * - IR drop from the bumps, power
     - 1.86%
     - 1.86%, 426.9 mW at TT under the workload

The deck took 2,621 s of the run. The own checks on the same layout:

.. code-block:: text

   PASS hold_area: flat: 3290.4 of 43864.7 um2 of standard cells, 7.50%, limit under 8%
   PASS slvt_share: flat: 30419 of 288962 standard cells, 10.53%, limit 28%
   PASS slice_utilization: wdu_slice 53.98% of a 149.040 x 149.040 um core, planned 52% +- 3
   func   SS  setup WNS -35.8 ps TNS -515.5 ps  hold WNS -4.3 ps  violations 30 setup 1 hold  worst hop setup 323.0 ps (u_slice3 -> u_slice4), hold 50.2 ps (u_slice7 -> top)
   func   SS  clocks: insertion 628.9 ps (limit 600), skew 120.6 ps (limit 100), tap spread 4.8 ps (limit 20)  FAIL
   func   FF  setup WNS 205.2 ps TNS 0.0 ps  hold WNS -8.5 ps  violations 0 setup 139 hold  worst hop setup 592.6 ps (u_slice3 -> u_slice4), hold 15.9 ps (u_slice7 -> top)
   PASS scan_slice, PASS scan_top (2,288 s)

With BUFx4 port buffers in the slice, every neighbour hop now meets setup
flat (the 3-to-4 turn had -54.6 ps on the third pass; now +323.0 ps at SS),
and flat hold on the hops is at least 15.9 ps at FF although each slice
misses its own hop-input budget: the budget counts from the mean, while in
the assembly both ends of a hop are hop registers at the west and east edges
of neighbouring slices. The flat setup miss (-35.8 ps) is the slice's own
SRAM write-data path, seen in every copy.

The latest register and the clock slew were one leaf net. The leaf split of
the clock-tree stage had cut a 20-register weight ingress leaf by distance
from its buffer, and the farther half then held registers on both sides of
the buffer:

.. code-block:: text

   net clknet_split_1_far driver clkbuf_split_1_far BUFx12f_ASAP7_75t_SL at (8.8, 76.4) um, 10 registers
   registers from y 30.2 to 180.4 um

The split now cuts across the net's longer side, and the top was built again
from its clock tree.

Top, second run
---------------

Built again from its clock tree with the new leaf split (four leaf nets cut,
the weight ingress one over 156.6 um), 6,581 hold buffers at the tree stage
and 238 at global route, no global-route overflow, and no router marker after
2,639 s of detailed routing. Sign-off (`signoff run signoff/kericho_wdu.toml
-j 8 --record`, with the pending list renewed):

.. code-block:: text

   SIGNOFF OPEN kericho_wdu (not signed off): 24 passed; open: drc, slack, clocks, electrical
   fail setup/func/SS: -0.010172 ns, res_out_ready to u_result_unit.credits[4]$_SDFF_PP1_/D; 1 of 18705 endpoints miss
   fail hold/func/FF: -0.004745 ns, u_result_unit.result_fifo.g_row[5].row_q[14]$_DFF_P_/QN to u_result_unit.result_fifo.g_entry[8].entry_q[94]$_DFF_P_/D; 49 of 18700 endpoints miss
   fail slew/func/TT: 70.201 ps (at most 60), u_result_unit.scale_store.read_scales[18]$_DFF_P_/CLK; 2 of 7096 pins over
   fail slew/func/SS: 11 pins over; worst u_activation_ingress.g_slot[0].data_q[59]$_DFF_P_/D 0.391 ns (at most 0.32)

Port skew now passes (it was 62.8 ps at SS), and the clock slew fell from
115.8 to 70.2 ps. Routing, LVS, IR drop (1.86%) and power (426.8 mW) are as
on the first run, and the deck found the same 4 markers inside two slices
(2,212 s). The slice's sign-off, run again with the renewed pending list,
stayed SIGNOFF OPEN with 22 passed. The own checks on this layout:

.. code-block:: text

   func   SS  setup WNS -35.8 ps TNS -512.5 ps  hold WNS 23.5 ps  violations 30 setup 0 hold  worst hop setup 322.7 ps (u_slice3 -> u_slice4), hold 49.7 ps (u_slice7 -> top)
   func   SS  clocks: insertion 610.3 ps (limit 600), skew 102.9 ps (limit 100), tap spread 4.8 ps (limit 20)  FAIL
   func   FF  setup WNS 205.0 ps TNS 0.0 ps  hold WNS -5.6 ps  violations 0 setup 57 hold  worst hop setup 592.6 ps (u_slice3 -> u_slice4), hold 15.5 ps (u_slice7 -> top)
   func   FF  clocks: insertion 440.0 ps (limit 600 at SS), skew 79.0 ps (limit 100 at SS), tap spread 4.6 ps (limit 20)  PASS
   PASS hold_area: flat: 3289.9 of 43864.1 um2 of standard cells, 7.50%, limit under 8%
   PASS slvt_share: flat: 30419 of 288956 standard cells, 10.53%, limit 28%
   PASS scan_slice (15 s), PASS scan_top (2,001 s)

Insertion fell from 628.9 to 610.3 ps and the skew across the hierarchy
from 120.6 to 102.9 ps; both are still over. The flat hold misses at FF are
the slice's own scan input `chain.beat_data[332]` in each copy, the top's
result FIFO registers and `wgt_in_data[498]`.

A repair stage on the routed top was written and stopped: after the repair
(162 cells new, resized or moved; 318 nets to route again) its detailed
route started over every net with the old wires still in place:

.. code-block:: text

   [INFO FLW-0986] top repair: 162 cells new, resized or moved, 318 nets to route again
   [INFO DRT-0157] Number of guides:     302522
       Completing 20% with 383657 violations.

It is not in the flow; the top's last hold and setup misses stay open.
