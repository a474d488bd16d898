Release 1.0, first release run: the twelfth pass and its make signoff from a clean checkout
===========================================================================================

This is the record of the first release run, on commit a8fdcd3. Its top
failed on two router markers, and the release run that followed is recorded
in `release_1_0.rst`.

The twelfth pass fixes the top's shift-mode miss on the ring flip-flops'
scan enables, makes the top's hold ECO stage robust to the port budgets'
reference register, adds a TT session to the flat timing, and then runs
`make signoff` from a clean checkout of commit a8fdcd3 with `build/` empty.
That run was the first release run; its commit added only documents and the
pending list to a8fdcd3. The slice signs off with the release bars
(SIGNOFF PASS, 29 passed). The top fails them on two corner-spacing markers
that its hold ECO stage leaves, both listed in `signoff/pending`, and passes
every other check (27 passed). The own checks pass.

Top shift setup: the ring scan-enable branch
--------------------------------------------

The eleventh pass's top missed setup in shift mode by 2.5 ps at SS on 10 of
the ring flip-flops' SE pins. The paths are crossings from `scan_en` (timed
on `core_clk`) into `ring_clk`, bounded by a maximum delay of one core
period. The bound counts from the clock's source edge, while the enable's
0.3 ns budget counts from the reference register's arrival, which enters
the data arrival:

.. code-block:: text

                              0.3000    0.8467 v input external delay
     1    2.4561    0.0202    0.0085    0.8552 v scan_en (in)
     2    7.0152    0.0123    0.0227    0.8779 v input354/Y (BUFx16f_ASAP7_75t_SL)
     4    7.9849    0.0123    0.0219    0.8998 v scan_enable_ring/Y (BUFx12f_ASAP7_75t_SL)
    24   30.7874    0.0497    0.0282    0.9280 v scan_enable_ring_1/Y (BUFx6f_ASAP7_75t_SL)
                    0.0698    0.0179    0.9459 v u_reset_control.ring_rst_stage$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                              1.0000    1.0000   max_delay
                             -0.0566    0.9434   library setup time
                                       -0.0025   slack (VIOLATED)

So about 0.1 ns is left from the port to the SE pins, setup included, and
the branch spent 22 ps in its root buffer and 18 ps in the wire of a
24-pin leaf, whose 70 ps slew at the pins also lengthened the SE setup. The
branch is now built without the root buffer (commit d5515cd): one BUFx6f for
each group of at most 12 pins within 12 um, each driven straight from the
port buffer, since the 95 ring flip-flops lie within 26 um of the port. The
routed database has the port buffer driving all eight leaves (11 or 12 pins
each).

.. list-table:: Shift-mode setup at SS on the ring flip-flops' SE pins
   :header-rows: 1

   * - Top
     - Before the final stage's swaps
     - Signed off
   * - eleventh pass (root buffer, leaves of 24 pins)
     - -18.4 ps on 95 pins
     - -2.5 ps on 10 pins
   * - twelfth pass (leaves of 12 pins from the port buffer)
     - +9.0 ps
     - +9.0 ps (shift mode's worst path, a ring SE pin)

The change went through a review with only the requirements and the changed
plan (rows J1 to J3 of the design review). Row J1 restates row H1, which
stays open: the bound does not say which `ring_clk` edge first sees the
enable's change.

Top hold ECO: a second round
----------------------------

The top built with the new branch stopped in its hold ECO stage. The first
round put four HB1xp67 cells at the activation inputs' registers, and the
check after the reroute found a hold miss at an endpoint that had met before
and a setup miss at another:

.. code-block:: text

   new misses and misses with a cell: 3
     func SS setup -0.612 ps at u_result_unit.result_fifo.g_read[6].data_q[6]$_DFFE_PP_/D from res_out_ready (new)
     func FF hold -2.635 ps at u_activation_ingress.g_slot[0].data_q[227]$_DFF_P_/D from act_in_data[227] (new)
     shift FF hold -2.635 ps at u_activation_ingress.g_slot[0].data_q[227]$_DFF_P_/D from act_in_data[227] (new)

No cell and no rerouted net lies on either path, and every other net's wiring
was unchanged. Every `res_out_ready` path moved by the same 0.69 ps. The port
budgets count from the register whose clock arrival is nearest the mean,
and the extraction after the reroute picked another one, which moved the
port paths. The stage now runs a second round for the hold misses that its
check finds, and leaves setup misses at endpoints without a new cell to the
final stage's threshold-voltage repair (commit 135f595). On the same routed
top the second round put one cell at `data_q[227]/D` and passed; the final
stage then made one swap (AO21x2 R to L on a `res_out_ready` path, +20.8 ps)
and left no miss below the 3 ps margins:

.. code-block:: text

   mode   corner check  worst before     after < 0 before  after
   func   SS     setup       -12.297     8.550         16      0
   func   FF     hold          3.932     3.932          0      0
   shift  SS     setup         8.964     8.964          0      0
   shift  FF     hold          3.932     3.932          0      0

The change went through a review in the same way (rows K1 to K5). Rows K1,
K2 and K4 stay open: the reference register is the sign-off's own rule, and
a setup miss left to the final stage is not traced to the nets on its path.

Router markers of the hold ECO's routes
---------------------------------------

The sign-off of that top found two Corner Spacing markers that the hold
ECO's router had not reported:

.. code-block:: text

   fail rules/Corner_Spacing/M2: holdeco_3_net and net2487 at 11.441 179.883 um
   fail rules/Corner_Spacing/M3: net10453 and net256 at 3.231 180.030 um

Both lie in the crowded west port region and both are new. The router's own
check, read on the database itself over the changed nets' cells and 10 um
round them, gives 162 markers before the ECO (router patches that the
sign-off's reading does not see) and the same 162 after it, with these two. The stage
routes its changed nets in a scratch session where every other net is held
as special wiring, and that router keeps no corner spacing to the held
wiring. Two repairs were tried, each as a loop in the stage that checks the
changed region with the router's DRC against the database before the ECO:

- Routing both nets of each marker again: the held nets, once routed
  again, made five new markers with further held nets.
- Routing the changed net again round a keep-out on each marker's layer
  (the marker's box and 50 nm): the M3 marker went at the first attempt, but
  `holdeco_3_net` came back with a short or a corner-spacing marker against
  another held net at each of three attempts.

Neither is committed, since either stops the stage. The two markers stand in
`signoff/pending` with this reason.

make signoff from a clean checkout (release run)
------------------------------------------------

A fresh clone of main with `build/` absent ran `make signoff
SIGNOFF_FLAGS='--record --release'` on 8 threads, started at 13:48. The
clone was at commit 62930c5 when it started and was moved forward to commit
a8fdcd3 in steps while the run went on. The commits between change only
files that no slice stage reads (the top's scan stitch, SDC and hold ECO
stage, the flat timing scripts, the pending list and documents). The top's
stages started at 16:10 on commit 135f595, and the commits after it change
only documents and the pending list, which no stage reads. So every stage of
the run is a8fdcd3's. The slice came out the same to the bit as the development build
(the same MD5 for `6_final.def`), and so did the top up to its routed and
filled database (`5_3_fillcell.odb`).

`signoff` refuses `--record` together with `--release` ("SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own"), so both sign-off parts of `make signoff` stopped at once with exit
status 2. Each level was then signed off by hand in the same checkout with
`signoff run signoff/NAME.toml --release`, the slice beside the top's build
and the top beside the hand-off step (with `--out
build/signoff_release/kericho_wdu`, since the stopped part of `make
signoff` owns the default folder). `runs/signoff.csv` was not written
again; the record check compares the run with the eleventh pass's figures
and passes.

The slice, with the release bars:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 15 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 70 s
   PASS  lvs          7 of 7 items passed, 100 s
   PASS  crossings    4 of 4 items passed, 101 s
   PASS  electrical   13 of 13 items passed, 110 s
   PASS  parasitics   3 of 3 items passed, 112 s
   PASS  corners      11 of 11 items passed, 112 s
   PASS  slack        36 of 36 items passed, 112 s
   PASS  macros       11 of 11 items passed, 143 s
   PASS  bench        6 of 6 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  exceptions   3 of 3 items passed, 353 s
   PASS  clocks       10 of 10 items passed, 353 s
   PASS  constrained  19 of 19 items passed, 353 s
   PASS  sdc          22 of 22 items passed, 355 s
   PASS  routing      6 of 6 items passed, 414 s
   PASS  gatesim      6 of 6 items passed, 414 s
   PASS  power        3 of 3 items passed, 431 s
   PASS  rtl          6 of 6 items passed, 451 s
   PASS  ir           2 of 2 items passed, 489 s
   PASS  drc          3 of 3 items passed, 606 s
   PASS  mutants      2 of 2 items passed, 623 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS wdu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top, with the release bars:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  crossings    9 of 9 items passed, 90 s
   PASS  macros       7 of 7 items passed, 114 s
   PASS  parasitics   3 of 3 items passed, 119 s
   PASS  electrical   13 of 13 items passed, 120 s
   PASS  slack        36 of 36 items passed, 124 s
   PASS  corners      11 of 11 items passed, 125 s
   PASS  bench        13 of 13 items passed, 140 s
   PASS  power        4 of 4 items passed, 180 s
   PASS  gatesim      18 of 18 items passed, 182 s
   PASS  coverage     3 of 3 items passed, 229 s
   PASS  rtl          6 of 6 items passed, 290 s
   PASS  lvs          7 of 7 items passed, 434 s
   PASS  clocks       16 of 16 items passed, 479 s
   PASS  constrained  19 of 19 items passed, 479 s
   PASS  exceptions   3 of 3 items passed, 479 s
   PASS  sdc          23 of 23 items passed, 480 s
   PASS  ir           2 of 2 items passed, 532 s
   FAIL  routing      5 of 7 items passed, 638 s
     fail rules/Corner_Spacing/M2: 1 in build/signoff_release/kericho_wdu/routing/violations.txt: holdeco_3_net and net2487 at 11.441 179.883 um [open: 2 C ...
     fail rules/Corner_Spacing/M3: 1 in build/signoff_release/kericho_wdu/routing/violations.txt: net10453 and net256 at 3.231 180.030 um [open: 2 Corner S ...
   PASS  mutants      2 of 2 items passed, 931 s
   FAIL  drc          3 of 5 items passed, 2046 s
     fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (11.44, 179.88) in kericho_wdu; stock blocks have none
     fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (3.23, 180.03) in kericho_wdu; stock blocks have none
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL kericho_wdu (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks (`scripts/own_checks.sh`, run by `make signoff`):

.. code-block:: text

   PASS cells (2 s)
     PASS hold_area: flat: 3494.3 of 44378.7 um2 of standard cells, 7.87%, limit under 8%
     PASS slvt_share: flat: 31022 of 292436 standard cells, 10.61%, limit 28%
   PASS outline (2 s)
     PASS orientation: bottom row R0, top row R180, all fixed
     PASS channels: u_slice0-u_slice1 10.032, u_slice1-u_slice2 10.032, u_slice2-u_slice3 10.032, u_slice7-u_slice6 10.032, u_slice6-u_slice5 10.032, u_slice5-u_slice4 10.032, u_slice0-u_slice7 10.008, u_slice1-u_slice6 10.008, u_slice2-u_slice5 10.008, u_slice3-u_slice4 10.008, planned 10 um, at most 12 um
     PASS east_margin: u_slice3 20.040, u_slice4 20.016, at least 20 um
     PASS column: west of u_slice0 30.000, u_slice7 30.024, at least 30 um
     PASS slice_utilization: wdu_slice 54.19% of a 149.040 x 149.040 um core, planned 52% +- 3
   PASS flat_timing (333 s)
     PASS instance_table: worst hop slack of the eight instances 18.8 ps
     PASS instance_table: worst hop slack of the eight instances 18.8 ps
     PASS flat_timing
   PASS scan_slice (12 s)
     scan shift: 32588 cells flattened, 8637 simulated, 1538 cycles at 10 ns
     chain 0  scan_in[0] -> scan_out[0]  core_clk  length 1437  inversions 1437 (odd)  latency 1437  PASS
     chain 1  scan_in[1] -> scan_out[1]  core_clk  length 1438  inversions 1438 (even)  latency 1438  PASS
     chain 2  scan_in[2] -> scan_out[2]  core_clk  length 1438  inversions 1438 (even)  latency 1438  PASS
     chain 3  scan_in[3] -> scan_out[3]  core_clk  length 1438  inversions 1438 (even)  latency 1438  PASS
     scan shift: 4 of 4 chains pass, 0 scan cells on no traced chain; trace 1.4 s, simulation 10.7 s
   PASS scan_top (1628 s)
     scan shift: 292484 cells flattened, 83563 simulated, 13353 cycles at 10 ns
     chain 0  scan_in[0] -> scan_out[0]  core_clk  length 13245  inversions 13245 (odd)  latency 13245  PASS
     chain 1  scan_in[1] -> scan_out[1]  core_clk  length 13253  inversions 13253 (odd)  latency 13253  PASS
     chain 2  scan_in[2] -> scan_out[2]  core_clk  length 13253  inversions 13253 (odd)  latency 13253  PASS
     chain 3  scan_in[3] -> scan_out[3]  core_clk  length 13253  inversions 13253 (odd)  latency 13253  PASS
     chain 4  scan_in[4] -> scan_out[4]  ring_clk  length 95  inversions 95 (odd)  latency 95  PASS
     scan shift: 5 of 5 chains pass, 0 scan cells on no traced chain; trace 5.2 s, simulation 1621.7 s
   own checks: passed

The flat timing's summary (the same in the hand-off step and in the own
checks; the tap arrivals of each corner are in the integration notes):

.. code-block:: text

   func   SS  setup WNS 8.6 ps TNS 0.0 ps  hold WNS 21.6 ps  violations 0 setup 0 hold  worst hop setup 356.6 ps (u_slice3 -> u_slice4), hold 50.5 ps (u_slice7 -> top)  check_setup 0  PASS
   func   SS  clocks: insertion 593.4 ps (limit 600), skew 86.4 ps (limit 100), tap spread 1.2 ps (limit 20)  PASS
   func   FF  setup WNS 199.8 ps TNS 0.0 ps  hold WNS 1.1 ps  violations 0 setup 0 hold  worst hop setup 574.9 ps (u_slice3 -> u_slice4), hold 18.8 ps (u_slice7 -> top)  check_setup 0  PASS
   func   FF  clocks: insertion 434.0 ps (limit 600 at SS), skew 77.8 ps (limit 100 at SS), tap spread 1.4 ps (limit 20)  PASS
   shift  SS  setup WNS 9.0 ps TNS 0.0 ps  hold WNS 21.6 ps  violations 0 setup 0 hold  worst hop setup 9356.6 ps (u_slice3 -> u_slice4), hold 50.5 ps (u_slice7 -> top)  check_setup 0  PASS
   shift  FF  setup WNS 225.5 ps TNS 0.0 ps  hold WNS 1.1 ps  violations 0 setup 0 hold  worst hop setup 9574.9 ps (u_slice3 -> u_slice4), hold 18.8 ps (u_slice7 -> top)  check_setup 0  PASS
   func   TT  setup WNS 133.5 ps TNS 0.0 ps  hold WNS 11.4 ps  violations 0 setup 0 hold  worst hop setup 491.9 ps (u_slice3 -> u_slice4), hold 30.8 ps (u_slice7 -> top)  check_setup 0  PASS
   func   TT  clocks: insertion 488.4 ps (limit 600 at SS), skew 80.7 ps (limit 100 at SS), tap spread 1.4 ps (limit 20)  PASS
   PASS instance_table: worst hop slack of the eight instances 18.8 ps

The top fails its release sign-off on the two markers of the hold ECO,
which both the router's check and the deck find (M2.S.6 and M3.S.6 are the
deck's corner-to-corner spacing rules). The routing row was in
`signoff/pending` during the run, so the routing check reads them as open;
the deck's row was added after the run, with the same cause, and the
sign-off was not run again with it. Without the release bars the top would
therefore be SIGNOFF OPEN on these two rows. The mutation run's note names
one surviving mutant, the inverted clock of a scale-store clock gate, which
`runs/bench.rst` already lists as a weakness that only netlist timing can
show.
   /var/cache/kericho_release/main/build/signoff_status/kericho_wdu:2

Run times (8 threads; the slice's sign-off ran beside the top's build, and
the own checks beside the top's sign-off):

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - slice synthesis, floorplan, placement, clock tree
     - 10 min
   * - slice routing (global and detailed)
     - 49 min
   * - slice hop stage
     - 51 min
   * - slice slew ECO stage
     - 21 min
   * - slice final stage and GDS
     - 11 min
   * - slice sign-off (by hand, `-j 6`)
     - 10 min
   * - top views of the slice, synthesis, floorplan, placement, clock tree
     - 12 min
   * - top routing
     - 50 min
   * - top hold ECO stage (two rounds)
     - 13 min
   * - top final stage and GDS
     - 13 min
   * - hand-off views (top views, flat timing in five sessions, hand-off SDC, merged GDS check, pin table)
     - 21 min
   * - top sign-off (by hand, `-j 8`, beside the hand-off SDC and the own checks)
     - 34 min (the deck 34 min of it)
   * - own checks (the top's scan shift 27 min)
     - 36 min

`make signoff` took 4 h 33 min from 13:48 (`time`: real 273m26.9s) and
exited with status 2, from the two sign-off parts that `signoff` refused.

What was not run: `--record` (refused with `--release`, see above), the
sign-off parts of `make signoff` (run by hand instead), a sign-off with the
deck's pending row in place, and the hold ECO's marker repairs, which are not
committed. The deck ran on 448 of the die's 2,240 windows, as it samples.
