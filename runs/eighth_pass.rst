Eighth pass: seventh pass's top signed off, slice repair after routing, top rebuilt
===================================================================================

Sign-off of the seventh pass's top
----------------------------------

The seventh pass rebuilt the top to GDS but ran only sign-off's slack,
clocks and electrical checks on it. The full sign-off ran here on that
layout, unchanged, at commit ab52e1c
(`signoff run signoff/kericho_wdu.toml -j 8 --record`, through
`make signoff-top SIGNOFF_FLAGS=--record`):

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 125 s
   PASS  slack        36 of 36 items passed, 127 s
   OPEN  clocks       15 of 16 items passed, 455 s
   PASS  routing      6 of 6 items passed, 533 s
   PASS  lvs          7 of 7 items passed, 570 s
   PASS  ir           2 of 2 items passed, 592 s
   PASS  drc          3 of 3 items passed, 2426 s
   fail slew/func/SS: 1 pins over; worst _31129_/A 0.32 ns (at most 0.32)
   fail slew/func/FF: 2 pins over; worst _22938_/B1 0.3202 ns (at most 0.32), _22985_/B1 0.3201 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.052474 ns (at most 0.05), u_activation_ingress.g_slot[0].data_q[51]$_DFF_P_/CLK at 0.5529, mean 0.5004; 6 of 1758 port registers over
   figures: ... power_mw=426.74 period_ns=1 setup_slack_ns=0.003775 hold_slack_ns=0.001658 ...
   SIGNOFF OPEN kericho_wdu (not signed off): 26 passed; open: clocks, electrical

Every check but clocks and electrical passes: setup 3.8 ps at SS, hold
1.7 ps at FF, routing, LVS, the deck's DRC and IR drop from the bumps
(1.86% on VDD, 13 mV at u_slice4; 1.85% on VSS). The two open checks are the
ones that the seventh pass's quick run found, with the same figures; their
pending rows now name this run.

Own checks on the assembly
--------------------------

`scripts/own_checks.sh` (through `make signoff-own`), on the same top and
the seventh pass's slice, ended with `own checks: passed`:

.. code-block:: text

   PASS hold_area: flat: 3497.6 of 43969.0 um2 of standard cells, 7.95%, limit under 8%
   PASS slvt_share: flat: 31213 of 289662 standard cells, 10.78%, limit 28%
   PASS channels: ... 10.032 ... 10.008, planned 10 um, at most 12 um
   PASS east_margin: u_slice3 20.040, u_slice4 20.016, at least 20 um
   PASS slice_utilization: wdu_slice 54.02% of a 149.040 x 149.040 um core, planned 52% +- 3
   func   SS  setup WNS 3.8 ps TNS 0.0 ps  hold WNS 25.9 ps  violations 0 setup 0 hold  worst hop setup 320.3 ps (top -> u_slice0), hold 70.8 ps (u_slice7 -> top)  check_setup 0  PASS
   func   SS  clocks: insertion 591.6 ps (limit 600), skew 89.8 ps (limit 100), tap spread 4.9 ps (limit 20)  PASS
   func   FF  setup WNS 223.7 ps TNS 0.0 ps  hold WNS 1.7 ps  violations 0 setup 0 hold  worst hop setup 592.2 ps (u_slice3 -> u_slice4), hold 30.3 ps (u_slice7 -> top)  check_setup 0  PASS
   shift  SS  setup WNS 487.3 ps TNS 0.0 ps  hold WNS 25.9 ps  ...  PASS
   shift  FF  setup WNS 734.6 ps TNS 0.0 ps  hold WNS 1.7 ps  ...  PASS
   scan shift: 4 of 4 chains pass (slice), 5 of 5 chains pass (top; simulation 1838.8 s)

Flat timing across both levels now meets setup and hold in both modes at
both corners. The sixth pass's four mission-mode scan hops of chain 1
(-9.8 ps) now meet setup: the seventh pass moved each scan input's hold cell
to its register. The worst flat setup path is the top's own
(res_out_ready to u_result_unit.credits[4], 3.8 ps), and the 24 hold misses
inside the slices (-6.8 ps) are gone with the slice's hold repair. The rows
flat_setup and flat_hold left `signoff/pending`. The slice's own scan budget
(design review row F1) is still short against its constraints; in the
assembly the hops meet.

The top layout picture `runs/top_final.png` was drawn again from this GDS.

Slice repair after routing, tried and taken out
-----------------------------------------------

The slice's scan-enable tree missed setup by 25.4 ps at SS on 72 pins after
the hop stage's full route, and two large buffers at the far end of a 27 um
net through 74 scan-enable pins saw 0.333 ns of slew. A repair in the final
stage (commit 5a669b7, `flow/common/slew_eco.tcl`) extracted the routed and
filled slice on a copy, ran repair_design and repair_timing on that
extraction with the hop and scan inputs held, legalized the new cells with
every other cell locked, and routed again only the nets whose cells changed:

.. code-block:: text

   [INFO FLW-1021] slew repair: before
   worst slack max -26.41
   [INFO RSZ-0038] Inserted 10 buffers in 22 nets.
   [INFO RSZ-0049] Cloned 1 instances.
   [INFO FLW-1023] slew repair: after, on the extraction with estimates for new nets
   worst slack max 1.17
   [INFO FLW-1024] slew repair: 11 cells new, resized or moved; 22 nets routed again
   [INFO DRT-0199]   Number of violations = 740.
   ...
   [INFO DRT-0199]   Number of violations = 1.

The 11 new cells were 9 buffers on long scan-enable wires (wire10756 to
wire10764), one clone (clone10766) and one slew buffer (load_slew10765); no
port buffer or hop register changed. The router needed 31 minutes at 8
threads (one stop on a pin without an access point, activations.active[772]
SE, mended by route_again). The new routes came out far from the estimates:
the threshold repair's extraction then read -77.1 ps at SS on 94 pins, and
-22.9 ps on 32 after its 5 swaps. Sign-off's slack, electrical and routing
checks on that slice (`--only slack,electrical,routing`) gave:

.. code-block:: text

   fail slew/func/SS: 26 pins over; worst decoder.u_header_unit.flag_bank[0]$_DFF_P_/SE 0.3489 ns (at most 0.32)
   fail slew/func/FF: 29 pins over; worst decoder.u_header_unit.flag_bank[0]$_DFF_P_/SE 0.3768 ns (at most 0.32)
   fail setup/func/SS: -0.022934 ns (at least 0), scan_en to decoder.u_header_unit.fresh_slot[37]$_DFF_P_/SE; 32 of 17971 endpoints miss
   fail setup/shift/SS: -0.000643 ns (at least 0), chain_in_data[359] to chain.beat_data[359]$_DFF_P_/D; 1 of 12213 endpoints miss
   fail rules/Metal_Spacing/M4: 1 ... banks.g_bank[1].header.read_data[0] and inst:banks.g_bank[0].header.sram at 62.004 44.184 um

.. list-table::
   :header-rows: 1

   * - Slice
     - Seventh pass
     - With the final-stage repair
   * - setup at SS, func
     - -25.4 ps (72 pins)
     - -22.9 ps (32 pins)
   * - setup at SS, shift
     - met
     - -0.6 ps (1 hop input)
   * - slew over the limit
     - 0.333 ns at SS (9 pins), 0.341 ns at FF (49)
     - 0.349 ns at SS (26 pins), 0.377 ns at FF (29)
   * - router markers
     - 1
     - 1

The slew got worse and a hop input lost its setup, because the rerouted
scan-enable nets, with up to 76 pins each, took longer paths than their
placement estimates. The repair was taken out again and the final stage
rebuilt the seventh pass's slice. A repair of this tree needs a buffer tree
planned for it before routing, not an ECO on the routed slice.

Top: leaf parts at the depth of their neighbours, slew margin at global routing
-------------------------------------------------------------------------------

The seventh pass's top missed two limits by little. Its 6 late port
registers (activation slot 0, 52.5 ps from the mean at SS) sat behind the
buffer that the leaf cut had put one stage below the leaf buffer, about 30 ps
after the slot's other registers. Now the leaf buffer keeps one part and a
copy of it, on its own input net, drives the other, so both parts stand at
the depth of the slot's other leaves. A trial of the tree stage on the
seventh pass's placement put the latest slot register 19.3 ps after the
slots' mean at the stage's estimate, against 31.3 ps with the extra stage.
The slew misses (0.320 ns at SS, 0.3202 ns at FF) were on two fan-out nets
of the placement's buffering, and the repair at global routing now aims a
fifth below the slew limit: it found 10 slew violations and 262 long wires
and inserted 270 buffers (263 before), and hold repair inserted 249 buffers.

The slice stayed as it was: its final stage, with the trial taken out, gave
back the same database (the top's slice-view stage found its input
unchanged). The top ran again from its tree stage at 8 threads (`make
handoff`). Global routing ended with no overflow, detailed routing with no
marker (10,925, 1,381, 906, 23, 0). The full sign-off and the own checks then
ran (`make -j 2 signoff-top signoff-own SIGNOFF_FLAGS=--record` at commit
fb9427d):

.. code-block:: text

   port_skew/func/SS/core_clk pass 0.040732 ns (at most 0.05), u_activation_ingress.g_slot[0].data_q[123]$_DFF_P_/CLK at 0.5427, mean 0.5019; 0 of 1758 port registers over
   slew/func/SS pass 0 pins over; worst _30006_/B 0.2968 ns (at most 0.32)
   slew/func/FF pass 0 pins over; worst _30006_/B 0.3054 ns (at most 0.32)
   fail hold/func/FF: -0.003907 ns (at least 0), u_result_unit.result_fifo.g_row[2].row_q[8]$_DFF_P_/QN to u_result_unit.result_fifo.g_entry[14].entry_q[40]$_DFF_P_/D; 26 of 18700 endpoints miss, by 0.04951 ns in all
   PASS  drc          3 of 3 items passed, 2414 s
   SIGNOFF FAIL kericho_wdu (not signed off): 25 passed; failed: slack, clocks, electrical

The run failed on the pending list as well as on hold: its two rows for port
skew and slew had nothing left under them. Those rows were removed, a row
for the hold miss was added, and sign-off's slack, clocks and electrical
checks ran again (`--only slack,clocks,electrical`): clocks and electrical
pass, slack is OPEN on the listed hold miss. Routing, LVS, the deck's DRC, IR
drop (1.86% on VDD, 13 mV at u_slice4) and the other checks pass.

The new miss is hold at FF on 26 register-to-register paths inside the result
FIFO (24 into entry 14, 2 into entry 10). Entry 14's clock arrives 84 ps after
row 2's at FF, through a leaf behind a 45.6 fF branch net
(clkbuf_1_0_0_clknet_clock_tap_top), and the data path is one INVx1 of the
slowest flavour, so the threshold repair had nothing to swap. The hold repair
at global routing had left every endpoint at least 10.0 ps on its estimates;
the routed clocks took about 14 ps of that. The seventh pass's top, with its
other placement of repair buffers, met hold on the same paths.

.. list-table::
   :header-rows: 1

   * - Top and assembly
     - Seventh pass's top
     - Eighth pass's top
   * - setup at SS, hold at FF (sign-off)
     - 3.8 ps, 1.7 ps
     - 19.9 ps, -3.9 ps (26 endpoints)
   * - port skew at SS (limit 50 ps)
     - 52.5 ps (6 registers)
     - 40.7 ps
   * - slew at SS and FF (limit 0.32 ns)
     - 0.320 ns, 0.3202 ns
     - 0.297 ns, 0.305 ns
   * - insertion, skew across the hierarchy (own checks)
     - 591.6 ps, 89.8 ps
     - 580.8 ps, 79.6 ps
   * - flat hold at FF
     - 1.7 ps
     - -3.9 ps (the same 26 paths)
   * - hold buffers, SLVT share
     - 7.95%, 10.78%
     - 7.95%, 10.78%
   * - scan shift
     - 4 of 4 (slice), 5 of 5 (top)
     - 4 of 4 (slice), 5 of 5 (top)

`own checks: FAILED` on flat_timing alone, for the same 26 hold paths at FF
in both modes (every neighbour hop meets hold, at least 30.0 ps). The row
flat_hold came back into `signoff/pending`. The top layout picture
`runs/top_final.png` was drawn again from this GDS.

What was not done
-----------------

The hold miss was not repaired. It needs delay cells on the 26 paths, or a
later launch clock for the result FIFO's rows, on the routed top, and the top's
detailed route takes about 45 minutes a run. The slice's scan-enable tree
(setup -25.4 ps at SS, slew 0.333 ns) stays as the seventh pass left it: the
ECO above made it worse, and a tree planned before routing, or a scan-enable
budget taken from the assembly's arrival (as row F1 asks for the scan inputs),
needs the slice built again from placement or synthesis. The slice's
sign-off was not run again, since its database is the seventh pass's. The
CI dry run (`.ci/run` on a clean clone, empty home) passed on commit
fb9427d: 8 passed, 0 failed.
