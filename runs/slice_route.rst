Slice routing, layout and first full sign-off
=============================================

The slice from the clock tree of `runs/slice_hop_hold.rst` (chains stitched,
HB cells free for hold, 250 ps hop budget) was routed on M2 to M5 with the
flow's own settings, 8 threads, then finished to GDS and signed off with
`signoff run signoff/wdu_slice.toml` in both modes at SS, TT and FF.

Routing
-------

Global routing left 308 overflow (M2 161, M4 147), all within 10 um of the
west and east edges in the hop pin band. Detailed routing took 37 minutes and
converged on its own:

.. code-block:: text

   violations by iteration: 19566 5469 5680 1151 459 258 175 150 108 65 40
   [INFO DRT-0267] cpu time = 03:57:46, elapsed time = 00:36:36, memory = 13439.12 (MB)

The 40 left are 12 shorts, 13 end-of-line keep-outs, 8 spacing, 4 end-of-line
spacing and 3 cut-spacing markers, almost all at x = 5 um and y = 125 to
128 um, beside the hop input pins, plus a few at the channel mouth of bank 0
(x = 59 um, y = 91 to 95 um).

Sign-off of the routed slice
----------------------------

.. code-block:: text

   SIGNOFF FAIL wdu_slice (not signed off): 21 passed; failed: structure, routing, lvs, slack, electrical, sdc, record
   fail setup/func/SS: -0.13217 ns, banks.high_pending$_SDFF_PP0_/QN to banks.g_bank[1].payload_low.sram/wd_in[43]; 991 of 17971 endpoints miss
   fail hold/func/FF: -0.02393 ns, dot_product.product[0][40]$_DFF_P_/QN to dot_product.weight_operand[28]$_DFF_P_/SI; 340 of 17971 endpoints miss
   fail slew/func/SS: 502 pins over; worst chain.beat_data[268]$_DFF_P_/SE 0.5815 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   fail shorts: 10 shorts: VDD to chain_in_data[83] to net7063, chain_in_data[349] to net303, ...
   fail structure latch: 4 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
   fail output_delay/func: scan_out[0], ...: [0, 0] ns against the mean clock arrival at SS (max above 0)
   PASS drc, equiv, crossings, clocks, ir, power, gatesim, bench, coverage, mutants

The extracted parasitics moved setup on the SRAM write-data fan-out by about
130 ps against the placement estimate, and the scan enable of the hop
registers, buffered before the chains were stitched, came out with 0.58 ns of
slew. Hold at FF misses on 340 scan inputs by up to 24 ps; the repair worked
on estimates that did not see them. The lockup latches and the unread
`test_mode` port were not listed, the func budget of the scan outputs was
[0, 0], and the scan outputs had no port buffer.

What followed
-------------

The latches and `test_mode` are now listed with their reasons, and the func
budget of the scan outputs is 250 ps out and 600 ps in (a lockup latch opens
half a cycle after the edge). The rest needs a repair of the routed database,
for which two scripted stages exist: `flow/wdu_slice/eco.tcl` (`make
slice-eco`) repairs the routed slice with its extracted parasitics (port
buffers on the scan outputs, `repair_design` for the slew, setup and hold
repair, legalization with the hop registers free to move) and routes the
touched nets again; `flow/common/drc_repair.tcl` (`make slice-drc-repair`)
routes the nets of the last markers again.

Both were tried on copies of the routed slice and stopped; neither is in the
signed-off database or in `make`'s sequence yet.

- The routing repair alone took the 40 markers to 307 after its first
  iteration, because the router also rips up the neighbours, and it had to
  route one net again for a pin without an access point (DRT-1231).
- The timing ECO first ran into the incremental global router, which never
  ended while the layer adjustments were the platform's, and then ran with the
  flow's own (0.10) and 15 congestion iterations. Its repairs:

  .. code-block:: text

     [INFO RSZ-0038] Inserted 152 buffers in 152 nets.         (slew)
         0* |  -54.904 |  -1250.8 | activations.high_gate.gate/SE
      final |  -12.495 |   -770.3 | activations.high_gate.gate/SE
     [INFO RSZ-0032] Inserted 298 hold buffers.                (hold -27.6 ps left on hop inputs)
     [INFO FLW-0981] slice repair: 6120 nets to route again

  Legalization moved many cells by a little (3,369 um in all), so 6,120 nets
  lost their wires, and detailed routing stood at 25,848, 3,557, 2,868, 2,373
  and 2,191 markers after 31 minutes. It was stopped.
- A second run held every unchanged cell LOCKED around the legalization, so
  only new and resized cells moved: 1,982 nets lost their wires, and detailed
  routing stood at 14,810 markers after its first iteration (10 minutes). It
  was stopped to leave the machine to the top's routing, since its result
  could not reach the top's layout in this pass. The ECO stays open: the
  router rips up far more than the touched nets, so the next attempt should
  route the touched nets with the rest of the wiring held fixed.
