Second pass: make signoff from a clean clone
============================================

This pass ran `make signoff` in a fresh clone of the repository, with every
stage stamped by the content of its inputs (`scripts/stage.py`). Changes
committed while it ran touched only stages that had not yet started, so the
stamps of the finished ones held: a later `make signoff` in the same clone
reported `stage synth: inputs unchanged, kept` for every slice stage and went
on from the first stage whose inputs had changed. The runs used 8 threads.

Slice
-----

Changes against the first pass (`runs/slice_route.rst`):

- Setup is repaired once more on global-route parasitics with a 20 ps
  margin. A hold pass there was tried on a copy of the first pass's tree and
  left out: it stalled on the hop inputs, whose hold estimate moved by up to
  50 ps against the tree stage's and extraction's, and took their setup to
  -39 ps.
- The scan outputs have port buffers, and the hop registers are placed
  rather than fixed after global placement, so that resizing cannot leave one
  overlapping its neighbour (DPL-0033 on a 4-thread trial).

The tree put the registers at 239 ps mean at SS (218 to 261 ps) and the
SRAM clocks 51 to 63 ps ahead at FF, with 2,615 hold buffers (5.69% of cell
area). Global routing ended with 115 overflow (308 in the first pass), and
the setup repair there took 9 minutes. Detailed routing took 46 minutes:

.. code-block:: text

   violations by iteration: 19103 5401 5109 668 155 74 61 60 58 58 48

Sign-off (`signoff run signoff/wdu_slice.toml`, both modes, SS, TT, FF):

.. code-block:: text

   fail setup/func/SS -0.098118 ns (at least 0), scan_en to chain.chain_out_data[44]$_DFF_P_/SE; 189 of 17971 endpoints miss
   fail output_setup/func/SS -0.047111 ns (at least 0), chain.chain_out_data[259]$_DFF_P_/QN to chain_out_data[259]; 18 of 566 endpoints miss
   fail hold/func/FF -0.032092 ns (at least 0), chain.beat_data[266]$_DFF_P_/QN to activations.shadow_high[266]$_DFF_P_/D; 560 of 17971 endpoints miss
   fail slew/func/SS 143 pins over; worst chain.chain_out_data[6]$_DFF_P_/SE 0.3952 ns (at most 0.32)
   figures: ... cell_area_um2=4714.5 wire_length_um=4.0864e+05 power_mw=51.941 setup_slack_ns=-0.098118 hold_slack_ns=-0.032092
   SIGNOFF FAIL wdu_slice (not signed off): 21 passed; failed: drc, slack, electrical, record; open: routing, lvs

+-------------------------------+-----------------------------+-----------------------------+
| Slice figure                  | First pass                  | This pass                   |
+===============================+=============================+=============================+
| Setup at SS                   | -132 ps, SRAM write data    | -98 ps, scan enable only    |
+-------------------------------+-----------------------------+-----------------------------+
| Hold at FF                    | -24 ps on 340 scan inputs   | -32 ps on 560 endpoints     |
+-------------------------------+-----------------------------+-----------------------------+
| Scan enable slew at SS        | 0.58 ns                     | 0.40 ns                     |
+-------------------------------+-----------------------------+-----------------------------+
| Router markers                | 40 (10 shorts)              | 48 (10 shorts)              |
+-------------------------------+-----------------------------+-----------------------------+
| Scan output port buffers      | missing                     | present                     |
+-------------------------------+-----------------------------+-----------------------------+
| Power                         | 52.4 mW                     | 51.9 mW                     |
+-------------------------------+-----------------------------+-----------------------------+

The SRAM write-data paths now meet setup. What misses at SS is the scan
enable, in mission mode, on the east hop registers: its net still has
0.40 ns of slew after extraction. Hold got worse: the setup repair at global
route sped up paths that no later pass checked for hold, and the worst are
now functional paths from the hop input registers into the activation store.
The router's markers moved from the hop pins to two clusters at the channel
mouths of bank 0 and beside the activation store. The top takes its slice
power as 52.4 mW, 0.5 mW above this figure.

Top
---

Changes against the first pass (`runs/top_route.rst`, `runs/top_grid.rst`):

- Core scan chains enter slice 0 from the scan inputs and end in the top's
  own flip-flops and a port buffer near the south edge.
- M8 and M9 straps of 2.0 um every 6.4 um for each rail, bumps as 16 um pads;
  M5 straps start 2.46 um from the west edge, clear of the west pins.
- The H-tree's rule is 0.16 um wide on M6 and M7 (the deck bars even
  multiples of the minimum width).
- Clock gate branches and ungated leaves are balanced with delay buffers,
  and the top tree is aimed 25 ps past the slices' estimated mean.

The tree stage put the eight taps within 1.9 ps of each other at SS (362 to
364 ps) and balanced the top registers' groups with 404 delay buffers:

.. code-block:: text

   [INFO FLW-0966] 404 branch delay buffers, group means 562.4 to 580.4 ps at SS
   [INFO FLW-0962] top registers at 571.4 ps, aim 630.2 ps (taps 362.8 + slice 242.4 + 25.0) at SS
   [INFO FLW-0963] 4 delay buffers ahead of the top tap, top registers at 628.2 ps at SS

The first global route failed:

.. code-block:: text

   M5              797847        131585           16.49%             0 /  9 / 16554
   M7             3617918         42673            1.18%             0 /  3 / 1312
   [ERROR GRT-0116] Global routing finished with congestion.

The nets between the branch delay buffers drive no register, so the router
keeps them to the clock layer range, which the H-tree script sets to M6-M7
and which the database keeps from the tree stage to routing. Each of the
408 nets then climbs from M1 to M6 and back in the crowded column. Trials
from the failed run's tree, each a global route alone: with the range M4-M7
there was no overflow, and the tree stage now sets that range. A trial with
the platform's settings read again (M4-M7) had hidden the fault at first.

The guides then showed the price: with M4 and M5 allowed, the H-tree's long
nets left M6 and M7 altogether (`clknet_clock_middle` 96% on M4,
`clknet_clock_trunk_1` 92% on M5), where their wires are a fifth as wide and
have no rule. A further trial with the range M5-M7 routed with no overflow
and put the horizontal H-tree nets back on M6 (91 to 94%), but the vertical
trunk on M5. Neither is the intended tree; the fix is to create fewer nets
that drive no register (one delay chain for the ungated registers under a tap
net of their own, and one a clock gate) and keep M6-M7.

Global routing then ended with no overflow; its hold repair took 18 minutes.
Detailed routing took 43 minutes and ended at 5 markers (109 in the first
pass), all on M7 at the south edge pins against the lowest VSS strap:

.. code-block:: text

   violations by iteration: 10523 1208 850 20 8 8 5 5 5 5 5

The west edge, where the first pass had 109 markers and 152 DRC markers,
routed clean with the M5 straps moved in from the edge.

Sign-off of the top, both modes, SS, TT and FF (`signoff run
signoff/kericho_wdu.toml` from `make signoff`):

.. code-block:: text

   FAIL  slack  setup/func/SS: -0.021253 ns, act_in_data[145] to u_activation_ingress.g_slot[1].data_q[145]$_DFF_P_/D; 4 of 18705 endpoints miss
   FAIL  clocks slew/func/TT: 128.55 ps (at most 60), u_weight_ingress.g_slot[1].data_q[503]$_DFF_P_/CLK; 12 of 7096 pins over
   FAIL  electrical slew/func/SS: 8 pins over; worst input219/A 0.3547 ns (at most 0.32)
   FAIL  crossings synchroniser/u_register_ring.core_regs.acknowledge: stage 1 of 2 (u_register_ring.ring_stop.acknowledge_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_4, ...
   OPEN  routing  5 markers (4 shorts) on M7 at y 0.48 um
   PASS  ir       drop/VDD 1.86 %, drop/VSS 1.85 % (at most 2), from the 16 um bump pads
   PASS  equiv, rtl, gatesim, grid, power, bench, coverage, mutants, clocks port_skew, output_setup, hold

The scan outputs, hold at the top, port skew, the grid's supply pins, the
RTL comparison (7,104 registers), the equivalence of the slice inputs and the
gate-level simulation from random state now pass. The scan chain change
moved the ring chain's order, and its last flip-flop is now the first stage
of a synchronizer, which `crossings` rejects.

Flat timing and own checks (`scripts/own_checks.sh`):

.. code-block:: text

   func   SS  setup WNS -33.1 ps  hold WNS 0.7 ps  worst hop setup 141.4 ps (u_slice3 -> u_slice4), hold 48.2 ps (u_slice7 -> top)
   func   SS  clocks: insertion 731.2 ps (limit 600), skew 110.1 ps (limit 100), tap spread 19.3 ps (limit 20)  FAIL
   func   FF  hold WNS -32.1 ps  488 violating endpoints  worst hop hold 8.4 ps (u_slice7 -> top)
   func   FF  clocks: insertion 545.8 ps, skew 85.8 ps, tap spread 17.9 ps  PASS
   FAIL hold_area: flat: 3626.8 of 42709.5 um2 of standard cells, 8.49%, limit under 8%
   PASS slvt_share: flat: 25854 of 280670 standard cells, 9.21%, limit 28%
   PASS slice_utilization: wdu_slice 53.31% of a 149.040 x 149.040 um core, planned 52% +- 3
   chain 0  scan_in[0] -> scan_out[0]  core_clk  length 13245  inversions 13245 (odd)  latency 13245  PASS
   chain 4  scan_in[4] -> scan_out[4]  ring_clk  length 95  inversions 95 (odd)  latency 95  PASS
   scan shift: 5 of 5 chains pass, 0 scan cells on no traced chain; trace 6.3 s, simulation 1364.3 s

+-------------------------------+-----------------------------+-----------------------------+
| Top and assembly figure       | First pass                  | This pass                   |
+===============================+=============================+=============================+
| IR drop from the bumps        | 7.59% VDD, 4.71% VSS        | 1.86% VDD, 1.85% VSS        |
+-------------------------------+-----------------------------+-----------------------------+
| Router markers                | 109 (58 shorts)             | 5 (4 shorts)                |
+-------------------------------+-----------------------------+-----------------------------+
| Setup at SS (top sign-off)    | -220 ps, scan outputs       | -21 ps, 4 activation inputs |
+-------------------------------+-----------------------------+-----------------------------+
| Hold (top sign-off)           | -11.7 ps at FF              | met                         |
+-------------------------------+-----------------------------+-----------------------------+
| Insertion at SS (flat)        | 616 ps                      | 731 ps                      |
+-------------------------------+-----------------------------+-----------------------------+
| Skew across the hierarchy     | 122 ps                      | 110 ps                      |
+-------------------------------+-----------------------------+-----------------------------+
| Tap spread at SS              | 9.3 ps                      | 19.3 ps                     |
+-------------------------------+-----------------------------+-----------------------------+
| Worst hop hold at FF          | 43 ps                       | 8.4 ps (slice 7 to top)     |
+-------------------------------+-----------------------------+-----------------------------+
| Hold-buffer area, assembly    | 7.2%                        | 8.49%                       |
+-------------------------------+-----------------------------+-----------------------------+

Insertion grew by 115 ps because the H-tree left M6 and M7 (see above), and
the wider tap spread comes from the same wires. Moving the top registers
later cut the skew across the hierarchy by 12 ps but took most of the hold
margin of the slice 7 to top hop at FF (review row C5) and pushed four
activation inputs over their setup budget.

What was not run in this pass: the ECO of the slice (its hold and scan
enable slew remain), the routing repair stages, and the recording of the new
figures in `runs/signoff.csv`.
