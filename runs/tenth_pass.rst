Tenth pass: slice repair chains, hold ECO routing, column hops on M7 and the hand-off views
==========================================================================================

This pass works on the misses of the ninth pass. It stops the slice's setup
repair from stringing buffers on the hop output registers' nets, makes the
top's hold ECO route only the nets it changes, moves the H-tree's column hops
to M7 and builds the top on the new slice with the ring flip-flops' own
scan-enable branch. It also adds the hand-off scripts: the merged GDS check,
the hand-off SDC with the neighbours' clock latency, the per-instance hop
table, the path-class excerpts of flat timing and the pin table.

Slice: repair chains in the east hop column
-------------------------------------------

The ninth pass's slice had 229 BUFx2 cells named `rebuffer*` that were not
there after the clock tree. All of them came from the setup repair on
global-route parasitics, and 227 sat in the east hop register column, in 15
chains of up to 38 buffers on the scan-input side of a hop output register's
net:

.. code-block:: text

   ROOT chain.chain_out_data[285]  net=_05504_ loads=rebuffer10383/A rebuffer10382/A
     len=38 rebuffer10382@144.666,117.99 rebuffer10381@145.746,121.77 ... rebuffer10346@145.8,119.61
     ->chain.chain_out_data[286]/SI

Each such net drives the output inverter towards its port and the scan input
of the next register of the chain. The repair kept isolating that second
load while the path to the port still missed, one buffer an iteration
(the log shows one insertion an iteration for 40 iterations at the same
WNS). The nets of the 562 hop output registers are now held from buffering
during that repair alone (`flow/wdu_slice/global_route.tcl`, FLW-1052);
resizing stays free, and the hold repair after it may still buffer them.

.. list-table::
   :header-rows: 1

   * - Slice, setup repair at global routing
     - Ninth pass
     - Tenth pass
   * - buffers inserted
     - 229
     - 2
   * - worst setup after it (SS, estimate)
     - 2.9 ps
     - -2.8 ps (chain_out_data[285])
   * - `rebuffer*` cells in the final slice
     - 229
     - 2, neither in the east column

The global-route overflow did not change (102, M2 57 and M4 44, all in the
gcell column at x = 148.2 to 148.8 um), because it is there in the first
global route, before any repair. The chains were not its cause. The column
is where the hop output registers, fixed against the east edge three to a
row, meet their output inverters and port buffers, which the placer puts
west of them: every output's net to its pin crosses the register column at
the pin pitch of two M4 tracks. A trial variant with the pins on every 2.25
tracks (the most that fits above the SRAM row) halved the overflow to 51,
again all in that gcell column, with setup met at global routing (20.3 ps)
but hold left at -10.7 ps on a hop output register's scan input. It was
judged at global routing and not adopted in this pass.

The final stage's threshold swaps took the output setup from -22.0 ps to
1.2 ps at SS (six output inverters to L or SL), so the pending row for
output setup came out. The slice's full sign-off
(`signoff run signoff/wdu_slice.toml -j 5 --record`):

.. code-block:: text

   FAIL  slack        36 of 37 items passed
         fail pending/output_setup/*: nothing fails under the pending row ... remove the row
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 4 pins over; worst _39900_/A 0.3521 ns (at most 0.32)
   figures: ... setup_slack_ns=0.001182 hold_slack_ns=0.001094 ...
   SIGNOFF FAIL wdu_slice (not signed off): 26 passed; failed: slack; open: electrical

With the row removed, slack passes (setup 1.2 ps at SS, hold 1.1 ps at FF)
and only slew stays open: 4 pins on two nets at 0.3521 ns at SS, against 27
pins at 0.4388 ns in the ninth pass. Both nets run about 105 um from a repair
buffer in the west of the slice (wire10901, BUFx6f, and place6571, BUFx5) to
an OR3x1 and an OA21x2 beside the east hop registers. That is the second
attempt on this class.

Top: hold ECO routing
---------------------

On the ninth pass the hold ECO stage's detailed route of two changed nets ran
over the whole die for more than 57 minutes. The stage now routes the changed
nets in a scratch session read from a DEF, in which every other net is made
special with its shapes as special wires, and copies their new wires back
(`flow/common/route_changed_nets.tcl`). A check then compares every other
net's wiring with the routed database and proves that each changed net joins
all its pins (`scripts/check_held_wires.py`). The check was seen failing on a
copy in which one M2 segment of an untouched net had been moved by 36 nm
(`FAIL net _00002_ has other wires`). On the ninth pass's routed top:

.. code-block:: text

   [INFO FLW-1043] hold ECO: 1 delay cells chosen
   [INFO FLW-1047] hold ECO: holdeco_1 HB1xp67_ASAP7_75t_R at 6.858 96.120 um
   [INFO FLW-1041] hold ECO: detailed route took 1.8 min
   router markers: 0
   held nets compared: 36795, changed: 0
   func   FF     hold      -1.997     1        1       3.970     0        0
   [INFO FLW-1050] hold ECO: passed

The whole stage took about 15 minutes, 11.2 of them in choosing the cell.

Top: column hops, ring branch and the build on the new slice
------------------------------------------------------------

The column splits' hops to their taps (about 2.7 um each way) now get the
trunk's treatment before detailed routing: their M5 guides move to M7, two
gcells wider on each side, with M5 and M6 guides at the end gcells for the
via stacks, and the M6 end guides as wide as the M7 guide, because the VSS
M7 strap at x = 595.73 to 596.27 um lies right over column 3's split. The
by-layer report of the routed top (`scripts/htree_layers.tcl`):

.. list-table::
   :header-rows: 1

   * - Column nets (um)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - ninth pass (eighth pass's report)
     -
     -
     -
     - 17.6
     -
     -
   * - column 0
     - 0.0
     - 0.6
     - 0.8
     - 0.2
     - 4.4
     - 4.9
   * - column 1
     - 0.1
     - 0.6
     - 0.6
     - 0.3
     - 0.4
     - 4.6
   * - column 2
     - 1.0
     - 5.2
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - column 3
     - 0.0
     - 0.6
     - 0.2
     - 0.1
     - 2.3
     - 4.6

So columns 0, 1 and 3 cross the channel on M7, and M5 is left only in the
via stacks (0.6 um on all four). Column 2's net was routed on M2 and M3
instead, off its guides, which no check caught before this report; review
row D7 therefore stays open for that column. Above the columns the trunk,
middle and pair levels carry 5.4 um of M5, all of it in via stacks and
landings under 0.7 um.

The ring flip-flops' scan enable comes from the port buffer through a branch
of its own (`scan_enable_ring`, four leaf buffers for the 95 flip-flops). At
the hold ECO stage's sessions on the routed top it read -18.4 ps at SS in
shift mode, against -241.4 ps through the balanced tree on the ninth pass;
the final stage's threshold swaps (the port buffer and three of the branch's
buffers to SLVT) took it to 5.2 ps. The top was built from synthesis on the
tenth pass's slice:

.. list-table::
   :header-rows: 1

   * - Top
     - Figure
   * - scan-enable tree
     - 670 buffers in 6 levels for 7129 pins, ring branch of 4 leaf buffers
   * - tap arrivals after the tree (SS)
     - 361.4 to 363.2 ps, spread 1.9 ps
   * - global route
     - no overflow
   * - detailed route
     - 0 markers, 46 minutes on 8 threads
   * - hold ECO
     - 2 HB1xp67_R cells at u_activation_ingress.g_slot[0].data_q[237] and [243] (FF hold 1.4 and 0.4 ps to 3.75 ps), 4 nets routed in 2.3 minutes, no marker, held wires unchanged
   * - threshold swaps in the final stage
     - 5 (setup at SS from -13.1 to 7.3 ps in func mode, and from -18.4 to 5.2 ps in shift mode)

Flat timing and own checks
--------------------------

`scripts/own_checks.sh` on the tenth pass's assembly (top db47194 on slice
b3d4d5e):

.. code-block:: text

   PASS hold_area: flat: 3488.1 of 44353.4 um2 of standard cells, 7.86%, limit under 8%
   PASS slvt_share: flat: 31030 of 292177 standard cells, 10.62%, limit 28%
   PASS channels ... planned 10 um, at most 12 um;  PASS east_margin: u_slice3 20.040, u_slice4 20.016
   PASS slice_utilization: wdu_slice 54.18% of a 149.040 x 149.040 um core, planned 52% +- 3
   func   SS  setup WNS 7.3 ps  hold WNS 21.6 ps  worst hop setup 366.7 ps (u_slice3 -> u_slice4), hold 54.9 ps (u_slice7 -> top)  PASS
   func   SS  clocks: insertion 589.0 ps (limit 600), skew 82.2 ps (limit 100), tap spread 4.5 ps (limit 20)  PASS
   func   FF  setup WNS 210.8 ps  hold WNS 1.1 ps  worst hop ... hold 20.8 ps (u_slice7 -> top)  PASS
   func   FF  clocks: insertion 433.8 ps, skew 77.5 ps, tap spread 4.3 ps  PASS
   shift  SS  setup WNS 5.2 ps  hold WNS 21.6 ps  PASS
   shift  FF  setup WNS 219.3 ps  hold WNS 1.1 ps  PASS
   PASS instance_table: worst hop slack of the eight instances 20.8 ps
   scan_slice: 4 of 4 chains pass
   scan_top: 5 of 5 chains pass (13,245 to 13,253 flip-flops on the core chains, 95 on the ring chain), 1,733 s of simulation
   own checks: passed

The worst hop into and out of each slice instance (the same constraints
serve all eight placements), setup at SS and hold at FF, in ps:

.. list-table::
   :header-rows: 1

   * - Instance
     - func setup in
     - func setup out
     - func hold in
     - func hold out
     - shift hold in
     - shift hold out
   * - u_slice0
     - 458.4
     - 470.0
     - 79.1
     - 78.9
     - 79.1
     - 78.9
   * - u_slice1
     - 470.0
     - 462.4
     - 78.9
     - 73.1
     - 78.9
     - 73.1
   * - u_slice2
     - 462.4
     - 464.9
     - 73.1
     - 83.5
     - 73.1
     - 83.5
   * - u_slice3
     - 464.9
     - 366.7
     - 83.5
     - 94.4
     - 83.5
     - 94.4
   * - u_slice4
     - 366.7
     - 471.7
     - 94.4
     - 76.1
     - 94.4
     - 76.1
   * - u_slice5
     - 471.7
     - 460.3
     - 76.1
     - 76.7
     - 76.1
     - 76.7
   * - u_slice6
     - 460.3
     - 467.7
     - 76.7
     - 80.8
     - 76.7
     - 80.8
   * - u_slice7
     - 467.7
     - 738.3
     - 80.8
     - 20.8
     - 80.8
     - 20.8

Shift-mode setup on the hops has the whole 10 ns shift period and is left
out of this table; it is in `build/handoff/flat_timing/instance_table.rst`.
The worst path of each class at SS and FF in both modes is in
`runs/tenth_flat_excerpts.rst`, written by `scripts/flat_excerpts.py` from the
flat timing that `make handoff-views` ran.

Hold-cell area by class
-----------------------

`scripts/hold_classes.tcl` on the tenth pass's databases:

.. list-table::
   :header-rows: 1

   * - Class
     - Slice (cells, um2, share of slice)
     - Top (cells, um2, share of top)
     - Assembly (um2, share)
   * - hop inputs
     - 641, 65.4, 1.33%
     - 21, 2.1, 0.04%
     - 525.5, 1.18%
   * - SRAM inputs
     - 42, 4.3, 0.09%
     - 0
     - 34.3, 0.08%
   * - scan paths
     - 1,398, 142.6, 2.91%
     - 5,495, 560.8, 11.01%
     - 1,701.4, 3.84%
   * - top registers
     -
     - 8, 0.8, 0.02%
     - 0.8, 0.00%
   * - other
     - 1,330, 135.7, 2.77%
     - 1,374, 140.1, 2.75%
     - 1,226.1, 2.76%
   * - total
     - 3,411, 348.0, 7.09%
     - 6,898, 703.9, 13.82%
     - 3,488.1, 7.86%

The assembly's hold cells are 7.86% of its cell area, which leaves 0.14
points (about 62 um2) under the limit for the ECOs after the release.
Against a need of 10 ps of hold at FF, taking out the cells that leave more
would give back about 680 um2 (to 6.43%), and smaller delay cells in place
of the rest about 1,416 um2 (to 4.83%). These are first-order figures at FF,
each chain judged alone. The give-back was not carried out in this pass.

Hand-off scripts
----------------

- `scripts/check_merged_gds.py` opens the top's GDS and checks the top cell,
  the eight slices, the six SRAMs of each and real layout in every
  referenced cell. The kit ships no layout for its fakeram SRAMs, so the
  hand-off check names both masters with `--no-layout`; their cells must
  then be placed exactly as counted and may be empty. On the tenth pass's
  top: `verdict: PASS, 8 checks passed` in 2.5 s. Its thirteen generated
  cases run in CI.
- `scripts/handoff_sdc.sh` measures the mean arrival of each clock at the
  top's registers in the flat assembly at SS, TT and FF and writes
  `kericho_wdu.handoff.sdc`, which needs none of the sign-off tool's
  helpers, then times every external port with it and with the sign-off
  constraints. On the tenth pass: core_clk 505.9, 410.4 and 360.6 ps and
  ring_clk 63.3, 47.0 and 38.4 ps, and every port within 0.36 ps at SS and
  0.17 ps at FF in both modes. A copy with one latency 20 ps off failed on
  921 ports.
- `scripts/instance_table.py` and `scripts/path_classes.tcl` with
  `scripts/flat_excerpts.py` give the per-instance table and the class
  excerpts above. The table's six bad cases run in CI.
- `scripts/pin_table.tcl` writes the pin table of the integration notes.

Design review
-------------

A fresh review of this pass's changes, with only the requirements and the
changed plan, gave rows I1 to I15 of the design review. The weightiest is
I5: the held-wiring check compares wires, not connectivity, which the stage
answers by refusing any moved or changed cell and by proving that each
changed net joins its pins, leaving opens and shorts to sign-off's routing,
DRC and LVS.

Sign-off
--------

Both levels were signed off twice on the same databases. The first runs
failed only on pending rows that nothing failed under any more (the slice's
output setup, the top's hold and setup, and the flat hold and setup rows),
which were then removed. The second runs (`signoff run signoff/NAME.toml
--record`, slice `-j 5`, top `-j 8`):

.. code-block:: text

   SIGNOFF OPEN wdu_slice (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kericho_wdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice stays open on slew alone (`wdu_slice:electrical:slew/*` in
`signoff/pending`).

What ran and what did not
-------------------------

Ran: both levels from synthesis to GDS on the committed files (the top's
route stage once more after its first start stopped in the flow's clean
target), both full sign-offs twice, `scripts/own_checks.sh`, `make
handoff-views` (top views, flat timing, hand-off SDC, merged GDS check, pin
table), the hold ECO stage on the ninth pass's top, the by-layer H-tree
report, the hold-cell classes, and a slice trial variant with wider pin
spacing through detailed routing. Not run: one `make signoff` from a clean
checkout with `build/` empty, the release run, and a third attempt at the
slice's slew. Run times: slice synthesis to GDS about 2 h 10 min on 8
threads (hop stage 55 min), top about 1 h 25 min (detailed route 46 min,
hold ECO 7 min), slice sign-off about 10 min, top sign-off about 50 min
(DRC 35 min), own checks 35 min (the top's scan shift 29 min), hand-off
views about 25 min.
