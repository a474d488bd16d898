Third pass: trials, then make signoff on a new machine
=====================================================

The build folder of the second pass was gone, so this pass rebuilt both
levels from the committed files with `make`. The runs used 8 threads for the
main flow and 2 to 4 for trials beside it. Trials ran in their own flow
variants, from copies of the main run's databases, and each decided one
change below before the main run reached that stage.

Slice clock tree
----------------

The tree stage of the second pass put the registers at 239 ps mean at SS.
A clock path of the tree (`report_checks -format full_clock_expanded` on
the tree stage's database, placement parasitics, SS) showed where the time
went:

.. code-block:: text

   34.2  clkbuf_pin7184/Y (BUFx12f_ASAP7_75t_SL)
   63.1  delaybuf_3_core_clk/Y      ... four delay buffers of 15.6 ps each
  126.3  clkbuf_regs_0_core_clk/Y
  245.5  clkbuf_leaf_13_core_clk_regs/Y   (four more tree levels)

   ... and on a gated branch:
  122.5  clkbuf_1_0__f_core_clk/Y
  170.0  activations.low_gate.gate/GCLK (ICGx1_ASAP7_75t_R)   47.5 ps
  261.3  clkbuf_leaf_11_activations.low_clk/Y

The tree builder balanced the ungated registers against the gated branches
with five delay buffers (`[INFO CTS-0036] inserted 5 delay buffers`), and the
gated branches were slow because every clock gate was the weakest ICG of the
kit. Trials of the tree stage on the same placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Register mean at SS
     - Range at SS
     - Hold buffers
   * - second pass settings (clusters of 20 within 30 um)
     - 239.2 ps
     - 218.4 to 260.9 ps
     - 2,615 (5.69%)
   * - clusters of 40 within 50 um
     - 239.8 ps
     - 216.6 to 270.8 ps
     - not read
   * - the tree builder's own clustering
     - 239.0 ps
     - 211.0 to 261.7 ps
     - not read
   * - clock gates resized to ICGx4_ASAP7_75t_SL
     - 218.2 ps
     - 203.6 to 241.4 ps
     - 2,926 (6.33%)
   * - both
     - 218.0 ps
     - 200.1 to 243.5 ps
     - 2,666 (5.85%)

Clustering changed the number of levels but not the mean, which the gated
branches set. The resized gate takes 29.1 ps in place of 47.5 ps, and the
flow now resizes every clock gate before each level's tree
(`flow/common/clock_gates.tcl`).

Slice repair at global routing
------------------------------

The stage now repairs hold after setup, with the hop inputs set aside by a
false path that is taken off again before the stage writes its SDC, and its
electrical repair aims 20% below the slew limit. On this pass's tree:

.. code-block:: text

   [INFO RSZ-0034] Found 174 slew violations.
   final |     328 |     441 |      455 |     17 |     0 |    +0.1% |  -96.859 |  ... | chain.chain_out_data\[50\]$_DFF_P_/SE
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 298 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -14.781 | -216.131 | activations.shadow_high[303]$_DFF_P_/D
    final |       0 |       1 |            0 |    +0.2% |   8.968 |   0.000 | chain.chain_out_data[53]$_DFF_P_/SI
   worst slack min -37.21

The internal hold misses that the second pass left (activations.shadow_high
and shadow_low) were repaired there. The worst hold slack with the hop
inputs counted again is -37 ps on those inputs, whose estimate at this stage
differs from extraction (runs/second_pass.rst). Setup stops at -97 ps on the
scan enable of the east hop registers, as in the second pass: the scan
enable reaches them through one BUFx24 driving 79 pins along the east edge.

Port buffers
------------

Left to itself, the placer's port buffering takes the hold delay cell
HB3xp67 (`[INFO RSZ-0027] Inserted 844 HB3xp67_ASAP7_75t_L input buffers`
at the top, 563 and 562 at the slice), and placement then put 174 of the
top's 847 input buffers more than 15 um from their pins, up to 146 um along
the column. The top now buffers its ports with BUFx4_ASAP7_75t_L and moves
each buffer beside its pin after global placement
(`flow/kericho_wdu/port_buffers.tcl`); on a placement trial 2 inputs were
left with a sink over 15 um away (the clock pin and one scan input), and
setup at placement went from -4.2 ps to +70.0 ps at SS. The slice keeps its
HB3xp67 port buffers in this pass, since its run had started; this stands
open.

Top south pins
--------------

The grid centres each strap on its offset. The first keep-clear spans for
the south pins assumed the strap began at the offset, and a check of the
first trial floorplan against the built grid found one pin too close:

.. code-block:: text

   CLASH ring_out_data[24] M7 23.232-23.264 with VSS 23.328-23.872

With the spans centred, the same check found no pin on M5 or M7 within
0.1 um of a strap of its layer (116 south pins).

Top clock layers
----------------

Global routing trials on the trial tree (4_cts of the trial variant, stock
layer adjustments), with the clock layer range set before routing:

.. list-table::
   :header-rows: 1

   * - Tree and range
     - Overflow
     - Vertical trunk
     - Horizontal H-tree nets
   * - port buffers far from pins, M6-M7
     - 19,289 (M5 17,445)
     - M7
     - M6
   * - port buffers far from pins, M5-M7
     - 18,704 (M5 17,471)
     - not read
     - not read
   * - port buffers far from pins, M4-M7
     - 0
     - not read
     - not read
   * - port buffers at their pins, M6-M7
     - 17,710 (M5 16,184)
     - M7
     - M6
   * - port buffers at their pins, M5-M7
     - 0
     - M5 (164.7 um)
     - M6
   * - same, M5 capacity taken under the trunk
     - 18,744
     - M5
     - M6

Retyping the branch delay nets as signal nets (a change tried first) made
no difference: the router still gave them M6 and M7 guides. On a small
design without timing loaded the signal type alone had decided it, so with
timing the router finds clock nets by the clock they carry. The flow now
sets the range to M5-M7 and widens M5 in the H-tree's rule (0.12 um, five
times the minimum width), where the trunk runs.

Main run
--------

`make signoff SIGNOFF_FLAGS=--record` at commit b2c4f75 then built the slice and the top from
these flows (slice stages from the tree on, the top from its views on) and
signed both off, both modes, SS, TT and FF. The top's branch balancing needed
326 delay buffers (404 in the second pass), and global routing of the top
ended with no overflow. Detailed routing of the top ended with no marker.

.. code-block:: text

   [INFO FLW-0962] top registers at 551.6 ps, aim 602.0 ps (taps 361.8 + slice 215.2 + 25.0) at SS
   SIGNOFF FAIL wdu_slice: 22 passed; failed: record; open: routing, drc, lvs, slack, electrical
   SIGNOFF FAIL kericho_wdu: 20 passed; failed: gatesim, crossings, routing, lvs; open: drc, slack, clocks, electrical
   func   SS  clocks: insertion 608.3 ps (limit 600), skew 91.6 ps (limit 100), tap spread 8.4 ps (limit 20)  FAIL
   func   SS  setup WNS -54.6 ps ... worst hop setup -54.6 ps (u_slice3 -> u_slice4), hold 68.0 ps (u_slice7 -> top)
   func   FF  setup WNS 225.1 ps  hold WNS 0.8 ps ... worst hop hold 21.9 ps (u_slice7 -> top)  PASS
   scan shift: 5 of 5 chains pass, 0 scan cells on no traced chain

The top's crossings, routing and LVS failed only on pending rows that nothing
failed under any more, and the slice's record on its stale row. The top's
gate-level simulation failed every test on a bank-write assertion inside
slice 1 at 4 ns. Power-up values in the hop chain had looked like a short
reset and armed the assertion while the bank controls were still random.
The assertions now wait for a reset of 24 cycles (the top holds one for at
least 32), and the slice bench resets for 24 cycles. With that change
`signoff run --only gatesim` passed 18 of 18 at the top, and the slice's
bench, coverage, mutants, gate-level simulation, RTL comparison and
equivalence passed. Runs with the pending list renewed: the slice signs off
OPEN (23 passed), the top's failing groups other than drc are all OPEN.

+-------------------------------+-----------------------------+-----------------------------+
| Figure                        | Second pass                 | Third pass                  |
+===============================+=============================+=============================+
| Slice register mean at SS     | 239 ps (tree stage)         | 218 ps (tree stage)         |
+-------------------------------+-----------------------------+-----------------------------+
| Insertion at SS (flat)        | 731 ps                      | 608 ps                      |
+-------------------------------+-----------------------------+-----------------------------+
| Skew across the hierarchy     | 110 ps                      | 91.6 ps                     |
+-------------------------------+-----------------------------+-----------------------------+
| Tap spread at SS (flat)       | 19.3 ps                     | 8.4 ps                      |
+-------------------------------+-----------------------------+-----------------------------+
| Flat hold at FF               | -32.1 ps (488 endpoints)    | +0.8 ps                     |
+-------------------------------+-----------------------------+-----------------------------+
| Flat setup at SS              | -33.1 ps                    | -54.6 ps (3-to-4 turn)      |
+-------------------------------+-----------------------------+-----------------------------+
| Top router markers            | 5                           | 0                           |
+-------------------------------+-----------------------------+-----------------------------+
| Top setup at SS               | -21 ps                      | -30 ps (4 activation inputs)|
+-------------------------------+-----------------------------+-----------------------------+
| Slice setup / output / hold   | -98 / -47 / -32 ps          | -131 / -118 / -43 ps        |
+-------------------------------+-----------------------------+-----------------------------+
| Slice router markers          | 48                          | 40                          |
+-------------------------------+-----------------------------+-----------------------------+
| Hold-buffer area, assembly    | 8.49%                       | 8.82%                       |
+-------------------------------+-----------------------------+-----------------------------+

The slice's port figures got worse. Its HB3xp67 port buffers drive the hop
wires: on the 3-to-4 turn slice 3's output buffer took 376 ps into 48.7 fF
(943 ps of slew), and inside the slice the worst output buffer took 172 ps.
The setup repair at global route removed delay from the hop inputs, which
the hold pass there then set aside, so they miss hold by 43 ps at FF against
their budget (flat timing of the real hops meets hold). The scan enable's
buffer in the east hop column sees 0.47 ns of slew. At the top the
activation inputs now have BUFx4 buffers at their pins, but hold repair put
HB4xp67 cells on their long wires in the column (328 ps into 18.9 fF on the
worst), which fails setup by 30 ps and slew by 0.13 ns.

A slice trial (variant p1) with BUFx4 port buffers and no buffer removal in
the repairs reached global route with setup met at the 20 ps margin, hold
repaired except the hop inputs at -24.8 ps (estimate), and the tree at
216.5 ps mean and 30.9 ps of skew at SS. Routed and signed off for slack,
electrical and routing alone (`signoff run signoff/wdu_slice.toml -D
variant=p1 --only slack,electrical,routing`), it met output setup and the
scan enable's setup, missed setup by 3.5 ps at SS on 3 internal endpoints,
and still missed hop-input hold by 31 ps at FF (153 endpoints). It is not the
slice the top was built on.

Not run in this pass: the routing repair and ECO stages, a full top sign-off
after the pending list was renewed (its drc check takes 34 minutes; the
other failing groups were run again), and the H-tree trunk on M7.
