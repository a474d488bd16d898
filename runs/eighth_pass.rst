Eighth pass: sign-off of the seventh pass's top, own checks, slice repair after routing
=======================================================================================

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
