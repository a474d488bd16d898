Release 1.1: the result port at a core reset, and the front end's test-input checks
===================================================================================

Release 1.1 mends two faults of release 1.0, one in the top's RTL and one in
the target that writes the front end's timing views, and lays out and signs
off both levels again. One `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout with `build/` empty, every stage on the files of commit
96f9d99, gave SIGNOFF PASS for `wdu_slice` (29 passed) and for
`kericho_wdu` (29 passed), and the project's own checks passed. The release
commit adds only documents to 96f9d99.

The result port at a core reset
-------------------------------

The interface specification closes every core port while the core domain is
in reset. `port_enable` is registered beside `core_hold`, and the weight and
activation ports gate their readies with it, so both close at the third
rising edge of `core_clk` after `rst_n` falls. `res_out_valid` was the result
FIFO's output register, which `core_hold` clears one edge later. With a
result offered and `res_out_ready` at 1, one more beat was transferred at the
fourth edge, after the ingress ports had closed.

`res_out_valid` is now the FIFO's valid gated with `port_enable` at the top,
so the result port closes at the same edge as the readies. `res_out_ready`
stays ungated: it is the top's tightest setup input (8.6 ps at SS in release
1.0), and the one `beat_sent` that it may still raise in the closing edge
changes nothing, because `core_hold` clears the FIFO, the credits and the core
registers' event flip-flops in that same edge. The ring ports were already
right: `ring_in_ready` and `ring_out_valid` are both cleared by `ring_rst` at
one edge.

The top bench's new `core_reset_results` run drops `rst_n` a quarter cycle
after an edge, with a result offered and `res_out_ready` held at 1, and checks
every sampled edge from the one at which both readies are 0. On the RTL of
release 1.0 it fails:

.. code-block:: text

   ERROR at 2388500 ns: core reset edge 4: res_out_valid 1 with both readies 0 since edge 4
   ERROR at 2388500 ns: core reset edge 4: result beat 4c06bdf17b810e88c2888b84babeff80 taken
   note: readies both 0 from edge 4 after rst_n fell
   BENCH FAIL

(The bench prints picoseconds with the label ns.) On the mended RTL it passes,
with seeds 1 to 8 as well, and the function checks pass: bench 14 of 14, lines
802 of 802, branches 326 of 327, mutants 29 of 30 and 20 of 20 in control
logic.

The front end's timing views
----------------------------

The view target wrote the front end's Liberty from the sign-off constraints
with no mode set, which is mission mode, and mission mode puts `scan_en`,
`test_mode` and `scan_in` under case analysis. `write_timing_model` then
writes those pins with no timing group. The slice's views were already
written with the test inputs free. The top's constraints now take
`KERICHO_VIEWS`, which leaves the test inputs free with the flow's input
delays but without the flow's false paths, and the views are written with it.
`scripts/check_view_arcs.py` then checks that every test input of both
levels' views has a setup and a hold check, and the view target fails if one
has not. The slice's `test_mode` drives no logic and is not checked.

The check was seen failing on hand-written views (`tests/cases/view_arcs/`,
in CI) and on a fast view of this run's top floorplan written the old way:

.. code-block:: text

   FAIL kericho_wdu_fast.lib: scan_en has 0 setup and 0 hold checks
   FAIL kericho_wdu_fast.lib: test_mode has 0 setup and 0 hold checks
   FAIL kericho_wdu_fast.lib: scan_in[0] has 0 setup and 0 hold checks
   FAIL kericho_wdu_fast.lib: scan_in[1] has 0 setup and 0 hold checks
   FAIL kericho_wdu_fast.lib: scan_in[2] has 0 setup and 0 hold checks
   FAIL kericho_wdu_fast.lib: scan_in[3] has 0 setup and 0 hold checks
   FAIL kericho_wdu_fast.lib: scan_in[4] has 0 setup and 0 hold checks
   VIEW ARCS FAIL

The same database written with `KERICHO_VIEWS` gave both checks on every test
input except `scan_in[4]`, which the ring chain reaches only once the chains
are stitched after placement.

make signoff from a clean checkout (release run)
------------------------------------------------

The machine was new, so nothing was kept from release 1.0's build. A fresh
clone with `build/` absent started `make signoff SIGNOFF_FLAGS=--release` at
04:41:21 on commit 20073ae. The RTL fix, the view target and the bench run
(b980f14, 9d2ced0) were pulled in while the slice was being built; no slice
stage reads those files. The slice's stages ran about 1.6 times as long as
in release 1.0's run on the same 8 threads (routing 68 minutes against 42),
which would have put the whole run at about six and a half hours. Commit
96f9d99 therefore gave the top its own pinned thread count of 14 and made
the hand-off views and the own checks beside the top's sign-off. The run was
stopped when the slice's last stage had ended (07:46) and started again on
96f9d99; every slice stage was kept by its digest, and every later stage ran
on 96f9d99's files. The slice came out with the same figures as in release
1.0 (setup 0.994 ps, hold 1.094 ps, slew 0.2879 ns at SS).

The top's hold ECO stage needed one delay cell and one routing attempt, with
no new marker:

.. code-block:: text

   [INFO FLW-1047] hold ECO: holdeco_1 HB1xp67_ASAP7_75t_R at 7.344 135.270 um
   [INFO FLW-1065] window markers: 33 before, 33 after, 0 new, in the box 4.84 72.10 9.98 193.52 um
   [INFO FLW-1050] hold ECO: passed

Both sign-offs with the release bars:

.. code-block:: text

   SIGNOFF PASS wdu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kericho_wdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The view target's check of the hand-off views passed at both levels (every
test input of the front end's SS, TT and FF views with setup and hold
checks, `scan_en` and `test_mode` against both clocks). The own checks:

.. code-block:: text

   PASS hold_area: flat: 3497.2 of 44377.6 um2 of standard cells, 7.88%, limit under 8%
   PASS slvt_share: flat: 30781 of 292378 standard cells, 10.53%, limit 28%
   PASS scan_slice: 4 of 4 chains pass
   PASS scan_top: 5 of 5 chains pass (13,245 to 13,253 a core chain, 95 in the ring chain)
   func   SS  setup WNS 7.7 ps TNS 0.0 ps  hold WNS 17.2 ps  worst hop setup 365.6 ps (u_slice3 -> u_slice4), hold 65.9 ps (u_slice7 -> top)  PASS
   func   SS  clocks: insertion 589.1 ps (limit 600), skew 82.6 ps (limit 100), tap spread 4.5 ps (limit 20)  PASS
   func   FF  setup WNS 215.8 ps TNS 0.0 ps  hold WNS 1.1 ps  worst hop setup 581.6 ps (u_slice3 -> u_slice4), hold 25.8 ps (u_slice7 -> top)  PASS
   shift  SS  setup WNS 17.5 ps TNS 0.0 ps  hold WNS 17.2 ps  PASS
   shift  FF  setup WNS 231.8 ps TNS 0.0 ps  hold WNS 1.1 ps  PASS
   own checks: passed

The hand-off SDC agrees with the sign-off constraints at every port within
0.11 ps at SS and 0.06 ps at FF, with the latencies that a neighbour must
match at 502.7 ps (SS), 407.5 ps (TT) and 357.9 ps (FF) on `core_clk`.
`make signoff` ended at 09:33:01 with status 0 (4 h 52 min), every part's
status 0. `runs/signoff.csv` was not written again, since `signoff` refuses
`--record` together with `--release`.

Against release 1.0, the top:

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.0 (a571264)
     - Release 1.1 (96f9d99)
   * - setup at SS, mission and shift mode
     - 8.6 and 9.0 ps
     - 7.7 and 17.5 ps
   * - hold at FF (top sign-off, flat)
     - 3.9 ps, 1.1 ps
     - 5.1 ps, 1.1 ps
   * - port skew at SS, clock slew at TT
     - 47.2 ps, 53.0 ps
     - 27.7 ps, 59.1 ps (limit 60 ps)
   * - insertion and skew at SS, tap spread
     - 593.4 ps, 86.4 ps, 1.2 ps
     - 589.1 ps, 82.6 ps, 4.5 ps
   * - hold-cell area, SLVT share
     - 7.87%, 10.61%
     - 7.88%, 10.53%
   * - IR drop
     - 1.88%
     - 1.88%
   * - cells synthesized, after routing
     - 22,072, 20,722
     - 22,049, 20,694
   * - hold ECO
     - two rounds, one move and one keep-out
     - one round, one delay cell
   * - column 2's hops
     - M2 and M3, 6.2 um
     - M2 and M3, 6.2 um

Run times (slice on 8 threads, top on 14):

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - slice synthesis, floorplan, placement, clock tree
     - 14 min
   * - slice routing (global and detailed)
     - 68 min
   * - slice hop stage
     - 70 min
   * - slice slew ECO stage
     - 23 min
   * - slice final stage and GDS
     - 10 min
   * - slice sign-off (`-j 6`, beside the top's build)
     - 11.6 min
   * - top views of the slice, synthesis, floorplan, placement, clock tree
     - 14 min
   * - top routing
     - 37 min
   * - top hold ECO stage
     - 7 min
   * - top final stage and GDS
     - 8 min
   * - top sign-off (`-j 8`, beside the hand-off views and the own checks)
     - 39 min (the deck last)
   * - own checks (the top's scan shift 32 min)
     - about 40 min

Not run: `make signoff SIGNOFF_FLAGS=--record`. No check was skipped or
waived. The thin margins of this layout are the top's clock slew (0.9 ps
under its limit at TT), the slice's setup (1.0 ps) and the top's mission
setup (7.7 ps, on `res_out_ready`).
