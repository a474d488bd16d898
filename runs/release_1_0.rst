Release 1.0: the hold ECO's marker repair and make signoff from a clean checkout
===============================================================================

Release 1.0 signs off at both levels. The first release run left two
corner-spacing markers in the top, made by the top's hold ECO stage, whose
scratch router keeps no corner spacing to the corners of the wiring it
holds. The stage now compares the router's checker before and after each
routing on a box round its changed nets, moves a new cell or keeps the
router out where a new marker appears, and routes again. One `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit a571264 with
`build/` empty then gave SIGNOFF PASS for `wdu_slice` (29 passed) and for
`kericho_wdu` (29 passed), and the project's own checks passed. The release
commit adds only documents to a571264.

The markers of the first release run
------------------------------------

The first release run (`release_1_0_first_run.rst`) left two Corner Spacing
markers in the top, both between a net that the hold ECO stage had routed
again and a net that it held. The stage routes its changed nets in a scratch
session where every other net is special wiring, and that router's report
showed no marker. We read the first run's routed top in the router's checker
with the held net of each marker once as a regular net, once as a regular
net with its wire marked FIXED and once as special wiring, and checked a
6 um box round each marker:

.. code-block:: text

   held net as            M2 at 11.44, 179.88   M3 at 3.23, 180.03
   regular net            1 Corner Spacing      1 Corner Spacing
   regular net, FIXED     1 Corner Spacing      1 Corner Spacing
   special wiring         none                  1 Corner Spacing

So the checker does not judge corner spacing from the convex corner of a
special wire, which is the M2 case, where the corner belongs to `net2487`.
The M3 case is seen from the corner of the routed net, yet the scratch router
left it too. Three ways of letting the scratch router see the held wiring
were tried and dropped, since each costs about as much as a detailed route
of the whole top or more:

- Every held net as a regular net with a FIXED wire: the first optimization
  iteration was at 20% after 4.2 minutes on 4 threads, at 13 GB.
- The 9,355 held nets with a guide in the box round the changed nets as
  regular nets with their wires and guides, which the router may rework:
  the first iteration took 8.6 minutes on 4 threads and ended with 596
  violations.
- The 4,788 held nets with a guide within 1 um of a changed net's guides as
  FIXED regular nets, the rest special: pin access took 3.3 minutes, and the
  first iteration reported 422 violations at 50% on wiring that sign-off
  passes. We did not find their cause, and the trial was stopped there.

A detailed route of the whole first-run top in place, from every wire as it
was, took 14.1 minutes for its first iteration on 6 threads (121
violations) and was stopped in the second, which matches the 57 minutes that
the ninth pass measured for it.

The fix: a marker comparison and routing attempts
-------------------------------------------------

The stage now checks each routing with the router's checker, on the
database before the round and on the one after it, each read afresh in a
session of its own, over one box round the changed nets' guides with 2 um
of margin (`flow/common/window_markers.tcl`). The checker reports false
markers where its own tiles cut unchanged wires, so only markers that the
check before did not report count. On the first run's top it found exactly
the two markers that sign-off reported:

.. code-block:: text

   [INFO FLW-1065] window markers: 130 before, 132 after, 2 new, in the box -0.29 171.28 18.53 290.99 um

A new marker is then treated at its cause. A new cell that the marker names,
or that lies within 1 um of it on one of its nets, moves by a step (0.54,
-1.08 and then 1.62 um from where it stands), legalised with every other
cell locked. A marker away from the new cells gets a keep-out of 60 nm round
it on its layer, a routing obstruction that exists only while the scratch
router runs. The round's nets are routed again, up to four attempts, and
markers left after that make the stage route the whole top again in place.
The comparison is seen to fail on the first run's database (2 new markers)
and on the hand-written reports under `tests/cases/window_markers/`, which
CI runs. A fresh review of the change with only the requirements and the
changed plan gave rows L1 to L7 of the design review, of which L1, L2 and L6
stay open.

On the development build of the same top, whose filled database is the same
to the bit as the first run's, the first attempt reproduced both markers.
`holdeco_3` moved from 11.232 to 12.204 um (the legaliser's nearest free
place for a step of 0.54 um) and the M3 marker got a keep-out, and the
second attempt left none:

.. code-block:: text

   New markers by the held wiring, by routing attempt:
     round 1 attempt 1: 2
     round 1 attempt 2: 0
     round 2 attempt 1: 0
   Top routed again in place after round: none

The stage took 16.8 minutes in the release run, against 13 minutes before:
the second attempt's route took 2.5 minutes and each marker comparison 0.4
to 0.7 minutes.

make signoff from a clean checkout (release run)
------------------------------------------------

A fresh clone of main with `build/` absent ran `make signoff
SIGNOFF_FLAGS=--release` on 8 threads. A first start at 18:45 was killed
by the kernel's out-of-memory handler in the slice's detailed routing at
19:08, when a trial of the whole top's in-place route ran beside it (14 GB
each); the clone's `build/` was removed and the run started again at
19:09:44 on commit cc55b17. The clone was moved forward to commit f4914ad
(the marker comparison and the stage's attempts) at 20:36, while the
slice's hop stage ran, and to commit a571264 (the pending list emptied) at
21:37, while the top was routed. The commits between change only files that
no slice stage reads (the top's hold ECO stage and its make recipe, the CI
cases and documents), and the top's hold ECO stage started on a571264's
files, so every stage of the run is a571264's. The release commit adds only
documents to a571264. The slice came out the same to the bit as the
development build (the same MD5 for `6_final.def`). So did the top, up to
its filled database before the hold ECO (`5_3_fillcell.odb`, the same as
the first release run's too) and after it (`5_route.odb` and `6_final.def`).

`make signoff` signed off the slice with the release bars while the top
was built:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 13 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  design       14 of 14 items passed, 29 s
   PASS  lvs          7 of 7 items passed, 74 s
   PASS  electrical   13 of 13 items passed, 97 s
   PASS  parasitics   3 of 3 items passed, 98 s
   PASS  slack        36 of 36 items passed, 100 s
   PASS  corners      11 of 11 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  crossings    4 of 4 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 306 s
   PASS  bench        6 of 6 items passed, 307 s
   PASS  routing      6 of 6 items passed, 350 s
   PASS  macros       11 of 11 items passed, 352 s
   PASS  power        3 of 3 items passed, 380 s
   PASS  gatesim      6 of 6 items passed, 391 s
   PASS  exceptions   3 of 3 items passed, 407 s
   PASS  clocks       10 of 10 items passed, 407 s
   PASS  constrained  19 of 19 items passed, 408 s
   PASS  sdc          22 of 22 items passed, 408 s
   PASS  ir           2 of 2 items passed, 440 s
   PASS  rtl          6 of 6 items passed, 458 s
   PASS  drc          3 of 3 items passed, 560 s
   PASS  mutants      2 of 2 items passed, 578 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS wdu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top, with the release bars, beside the own checks:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 56 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  parasitics   3 of 3 items passed, 97 s
   PASS  electrical   13 of 13 items passed, 98 s
   PASS  slack        36 of 36 items passed, 103 s
   PASS  crossings    9 of 9 items passed, 103 s
   PASS  corners      11 of 11 items passed, 104 s
   PASS  bench        13 of 13 items passed, 105 s
   PASS  macros       7 of 7 items passed, 108 s
   PASS  power        4 of 4 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  gatesim      18 of 18 items passed, 176 s
   PASS  rtl          6 of 6 items passed, 245 s
   PASS  routing      6 of 6 items passed, 349 s
   PASS  lvs          7 of 7 items passed, 383 s
   PASS  clocks       16 of 16 items passed, 395 s
   PASS  constrained  19 of 19 items passed, 395 s
   PASS  exceptions   3 of 3 items passed, 396 s
   PASS  sdc          23 of 23 items passed, 396 s
   PASS  ir           2 of 2 items passed, 496 s
   PASS  mutants      2 of 2 items passed, 788 s
   PASS  drc          3 of 3 items passed, 1961 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kericho_wdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks (`scripts/own_checks.sh`):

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
   PASS flat_timing (314 s)
     PASS instance_table: worst hop slack of the eight instances 18.8 ps
     PASS instance_table: worst hop slack of the eight instances 18.8 ps
     PASS flat_timing
   PASS scan_slice (11 s)
     scan shift: 32588 cells flattened, 8637 simulated, 1538 cycles at 10 ns
     chain 0  scan_in[0] -> scan_out[0]  core_clk  length 1437  inversions 1437 (odd)  latency 1437  PASS
     chain 1  scan_in[1] -> scan_out[1]  core_clk  length 1438  inversions 1438 (even)  latency 1438  PASS
     chain 2  scan_in[2] -> scan_out[2]  core_clk  length 1438  inversions 1438 (even)  latency 1438  PASS
     chain 3  scan_in[3] -> scan_out[3]  core_clk  length 1438  inversions 1438 (even)  latency 1438  PASS
     scan shift: 4 of 4 chains pass, 0 scan cells on no traced chain; trace 1.4 s, simulation 9.7 s
   PASS scan_top (1760 s)
     scan shift: 292484 cells flattened, 83563 simulated, 13353 cycles at 10 ns
     chain 0  scan_in[0] -> scan_out[0]  core_clk  length 13245  inversions 13245 (odd)  latency 13245  PASS
     chain 1  scan_in[1] -> scan_out[1]  core_clk  length 13253  inversions 13253 (odd)  latency 13253  PASS
     chain 2  scan_in[2] -> scan_out[2]  core_clk  length 13253  inversions 13253 (odd)  latency 13253  PASS
     chain 3  scan_in[3] -> scan_out[3]  core_clk  length 13253  inversions 13253 (odd)  latency 13253  PASS
     chain 4  scan_in[4] -> scan_out[4]  ring_clk  length 95  inversions 95 (odd)  latency 95  PASS
     scan shift: 5 of 5 chains pass, 0 scan cells on no traced chain; trace 5.1 s, simulation 1754.6 s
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

Each mutation run names the survivor that `runs/bench.rst` lists for its
level. The hand-off SDC agrees with the sign-off constraints at every port
within 0.44 ps at SS and 0.09 ps at FF, with the latencies that a neighbour
must match at 507.4 ps (SS), 411.4 ps (TT) and 361.3 ps (FF) on `core_clk`.
`make signoff` ended with status 0:

.. code-block:: text

   /var/cache/kericho_release/main/build/signoff_status/kericho_wdu:0
   /var/cache/kericho_release/main/build/signoff_status/own_checks:0
   /var/cache/kericho_release/main/build/signoff_status/wdu_slice:0

`runs/signoff.csv` was not written again, since `signoff` refuses `--record`
together with `--release`; the record check compares the run with the
eleventh pass's figures and passes at both levels.

Against the first release run, only the top's routing and the deck changed:

.. list-table::
   :header-rows: 1

   * - Top
     - First release run (a8fdcd3)
     - Release run (a571264)
   * - routing
     - 2 Corner Spacing markers (M2, M3)
     - no marker
   * - DRC deck
     - M2.S.6 and M3.S.6, one each
     - clean
   * - release sign-off
     - SIGNOFF FAIL, 27 passed
     - SIGNOFF PASS, 29 passed
   * - setup at SS, mission and shift mode
     - 8.6 and 9.0 ps
     - 8.6 and 9.0 ps
   * - hold at FF
     - 3.9 ps
     - 3.9 ps
   * - IR drop, port skew
     - 1.88%, 47.2 ps
     - 1.88%, 47.2 ps

Run times (8 threads; the slice's sign-off ran beside the top's build, and
the own checks beside the top's sign-off):

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - slice synthesis, floorplan, placement, clock tree
     - 10.0 min
   * - slice routing (global and detailed)
     - 41.7 min
   * - slice hop stage
     - 41.2 min
   * - slice slew ECO stage
     - 16.8 min
   * - slice final stage and GDS
     - 8.4 min
   * - slice sign-off (`-j 6`)
     - 9.6 min
   * - top views of the slice, synthesis, floorplan, placement, clock tree
     - 12.0 min
   * - top routing
     - 42.6 min
   * - top hold ECO stage (two rounds, two attempts in the first)
     - 16.8 min
   * - top final stage and GDS
     - 9.0 min
   * - hand-off views (top views, flat timing in five sessions, hand-off SDC, merged GDS check, pin table)
     - 13.2 min
   * - top sign-off (`-j 8`, beside the own checks)
     - 32.7 min (the deck last, ending at 1961 s)
   * - own checks (the top's scan shift 29.3 min)
     - 34.8 min

`make signoff` took 4 h 6 min, from 19:09:44 to 23:16:12, and exited with
status 0.

Not run in the release run: `make signoff SIGNOFF_FLAGS=--record` (the
record stays the eleventh pass's), and no check was skipped or waived.
The development build's top sign-off of the same layout (`-j 6`, without
the release bars) failed only on the two pending rows that no longer had
anything under them, which were then removed.
