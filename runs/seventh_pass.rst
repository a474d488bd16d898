Seventh pass: slice repair on its extraction, top long wires and leaf cuts
==========================================================================

The slice was built on from the sixth pass's committed route stage. Its hop
stage now repairs the whole slice on the extraction of its routes before it
routes the slice again. The top was rebuilt from synthesis on the new slice
views. Every stage ran at 8 threads.

Slice repair in the hop stage
-----------------------------

The sixth pass left the slice with setup misses on 22 scan-enable pins
(-9.4 ps at SS), two scan inputs between neighbouring hop registers short of
hold (-6.8 ps at FF) and 7 pins over the slew limit at SS, none of which the
flow's repairs had seen on estimates. In the assembly, four scan hops of
chain 1 missed setup in mission mode by up to 9.8 ps. A slice's lockup latch
launches on the falling edge, and the next slice's scan input then spent
190 ps at SS in an HB4xp67 hold cell at the pin that drove the 28 um wire to
its register.

After its first round of swaps the hop stage now reads the extraction of the
routed slice into both corners, with placement estimates behind it for nets
that the repair makes. It holds the hop inputs' nets and cells (dont_touch),
moves each scan input's hold cell to its register, and runs repair_design
(10% margins) and repair_timing for setup (3 ps) and hold (2 ps) inside an
incremental global route. Only new, resized and moved cells are legalized.
From the stage's log:

.. code-block:: text

   [INFO FLW-0989] slice repair: hold7836 moves 33.0 um to its register
   [INFO FLW-0989] slice repair: hold7839 moves 28.1 um to its register
   [INFO FLW-0989] slice repair: hold7835 moves 22.6 um to its register
   [INFO FLW-0989] slice repair: hold7828 moves 18.1 um to its register
   worst slack max -35.83
   worst slack min -5.63
   [INFO RSZ-0038] Inserted 42 buffers in 51 nets.
          0* | ... |  -35.833 | ... | banks.g_bank\[1\].payload_high.sram/wd_in[20]
       final | ... |    4.565 | ... | chain.chain_out_data\[1...
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0049] Cloned 1 instances.
           0 | ... | -12.229 | -17.857 | activations.shadow_low[281]$_DFF_P_/D
       final | ... |   3.326 |   0.000 | chain.beat_data[299]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO FLW-0986] slice repair: 56 cells new, resized or moved

The full detailed route then ran 20 iterations (20,624, 6,176, 5,417, 637,
225, 102, 56, 33, 26, 12, 12, then 1 from the 12th on). The second round of
hop swaps made 2 threshold swaps and routed nothing again.

Four runs came first and were stopped:

- Two aimed the repair's setup at the scan inputs' measured arrival (740 ps,
  then 690 ps, against the constraints' 600 ps) instead of moving the cells.
  The setup repair sped the scan inputs' hold cells up until the scan inputs
  of chains 2 and 3 missed hold by 13 and 7 ps at FF, which the hold repair
  could not mend (RSZ-0064) within the setup left.
- One stopped in legalization (DPL-0033), because the moved cells were still
  dont_touch and the snapshot of unchanged cells was taken after the move.
- One ran to sign-off's timing and electrical checks without placement
  estimates behind the extraction. The resizer then took every net it made
  as a bare wire load (EST-0027), and its buffers drove up to 37.9 fF
  (limit 23.0) with 1.006 ns of slew on 71 pins at SS. That slice was
  discarded, and the top build started on it was stopped.

The scan budget itself is inconsistent (review row F1). The constraints give
a scan input 600 ps after the mean edge, and the slice before takes up to
673 ps. New budgets need new slice constraints, and so a slice built again
from synthesis, which this pass did not do.

Threshold repair and slice sign-off
-----------------------------------

The new routes moved the scan-enable tree, which the repair had rebuilt,
back by about 30 ps. The threshold repair before the final report made 5
swaps and left 72 scan-enable pins short (from its report):

.. code-block:: text

   mode   corner check  worst before     after < 0 before  after
   func   SS     setup       -25.389   -25.389        118     72
   func   FF     hold          2.548     2.548          0      0
   SS setup -25.389 ps (func) chain.chain_out_data[260]$_DFF_P_/SE from scan_en:
     load_slew10431 BUFx24_ASAP7_75t_SL is the fastest flavour; place7228 BUFx24_ASAP7_75t_SL ...

`signoff run signoff/wdu_slice.toml -j 6 --record`, after the pending rows
were renewed from a run of the timing, routing and LVS checks alone:

.. code-block:: text

   SIGNOFF OPEN wdu_slice (not signed off): 24 passed; open: routing, slack, electrical
   fail setup/func/SS: -0.025389 ns (at least 0), scan_en to chain.chain_out_data[260]$_DFF_P_/SE; 72 of 17971 endpoints miss
   fail slew/func/SS: 9 pins over; worst clone10749/A 0.3327 ns (at most 0.32)
   fail rules/Metal_Spacing/M4: 1 ... banks.g_bank[1].header.read_data[0] and inst:banks.g_bank[0].header.sram at 62.004 44.184 um
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 754 s

.. list-table::
   :header-rows: 1

   * - Slice
     - Sixth pass
     - Seventh pass
   * - setup at SS
     - -9.4 ps (22 scan-enable pins)
     - -25.4 ps (72 scan-enable pins)
   * - hold at FF
     - -6.8 ps (2 scan inputs)
     - met (2.5 ps)
   * - hop inputs, setup at SS and hold at FF
     - 5.3 ps, 2.5 ps
     - 2.2 ps, 2.5 ps
   * - slew over the limit
     - 7 pins at SS (0.407 ns), 19 at FF
     - 9 pins at SS (0.333 ns), 49 at FF (0.341 ns)
   * - router markers, LVS shorts
     - 17, 5
     - 1, 0
   * - DRC of the deck, IR drop, power, utilization
     - clean, 0.30%, 52.8 mW, 54.0%
     - clean, 0.30%, 52.8 mW, 54.0%

Hold, routing and LVS improved. The scan-enable tree got worse: the repair
met it on the old routes with 4.6 ps to spare, and the new routes took that
and 30 ps more. A repair of that tree after the final route (an ECO on the
routed slice) was not tried.

Top, rebuilt on the new slice views
-----------------------------------

The top ran from synthesis to GDS with the two top changes. The tree stage
cut one leaf net (20 registers over 129.8 um, in 2), and the repair at
global routing buffered 263 wires over 120 um (none on a slice pin) and
inserted 238 hold buffers. Global routing ended with no overflow, detailed
routing with no marker (10,800, 1,393, 898, 35, 6, 0). The threshold repair
before the final report found setup met at SS (3.8 ps) and hold at FF
(1.2 ps, 1.7 ps after its swaps).

Only sign-off's slack, clocks and electrical checks ran on this top
(`signoff run signoff/kericho_wdu.toml --only slack,clocks,electrical`):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 71 s
   fail slew/func/SS: 1 pins over; worst _31129_/A 0.32 ns (at most 0.32)
   fail slew/func/FF: 2 pins over; worst _22938_/B1 0.3202 ns (at most 0.32), _22985_/B1 0.3201 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.052474 ns (at most 0.05), u_activation_ingress.g_slot[0].data_q[51]$_DFF_P_/CLK at 0.5529, mean 0.5004; 6 of 1758 port registers over
   fail pending/slew/*: nothing fails under the pending row kericho_wdu:clocks:slew/*: remove the row

The clock slew of the top logic's leaves now meets its limit, and the
activation inputs' slew fell from 0.356 ns on 16 pins to 0.320 ns on 1 pin
at SS. A new miss came with them: 6 port registers lie 52.5 ps from the mean
at SS against 50 ps. The pending rows were renewed from this run.

What was not done
-----------------

Five stopped runs of the hop stage and an API outage took the time that the
top's sign-off and the own checks (flat timing, insertion, skew, hold-buffer
area, SLVT share, scan shift) needed. Only the three checks above ran on this pass's top. The own checks'
rows in `signoff/pending`, and the README's other top figures, still come
from the sixth pass's top, whose layout this pass replaced. Whether moving
the scan input cells cleared the flat scan hops of chain 1 is not known.

The CI dry run (`.ci/run` on a clean clone, empty home) passed on commit
f131f28: 8 passed, 0 failed.
