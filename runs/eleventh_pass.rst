Eleventh pass: make signoff from a clean checkout, and the slice's slew ECO
===========================================================================

This pass makes the first run of `make signoff` from a clean checkout with
`build/` empty, at commit 56540fb (the tenth pass), and makes the third
attempt at the slice's slew: a scripted ECO stage on the routed slice that
puts repeaters on the few long nets whose routes came out near the limit.
The ECO stage is adopted (commit 48ed488): the slice built with it meets the
slew limit, and its full sign-off failed only on the pending slew row, which
is removed. The top built again on that slice misses shift setup by 2.5 ps.

make signoff from a clean checkout (commit 56540fb)
---------------------------------------------------

A fresh clone of commit 56540fb, with `build/` absent, ran `make signoff
SIGNOFF_FLAGS=--record` on 8 threads. The slice came out the same to the bit
as the tenth pass's: `6_final.v` and `6_final.def` have the same MD5 sums
(c29995be... and 4c5d0c26...), the hop stage's summary and the threshold
swaps are the same. So every stage of the slice repeats exactly from the
committed files at a fixed thread count.

The whole run took 4 h 45 min (`time`: real 285m20.8s) and `make signoff`
exited 0, with every part's exit code 0 in `build/signoff_status/`:

.. code-block:: text

   SIGNOFF OPEN wdu_slice (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kericho_wdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS cells (3 s)
   PASS outline (2 s)
   PASS flat_timing (439 s)
   PASS scan_slice (17 s)
   PASS scan_top (2144 s)

The slice is open on the pending slew row alone (4 pins at 0.3521 ns at SS).
`--record` wrote `runs/signoff.csv` again with no line changed, so both
sign-offs measured the tenth pass's figures: slice setup 1.2 ps and hold
1.1 ps, top setup 7.3 ps (mission) and 5.2 ps (shift) at SS and hold 3.8 ps
at FF, IR drop 0.30% and 1.88%, port skew 29.1 ps. The own checks gave the
same figures as on the tenth pass:

.. code-block:: text

   PASS hold_area: flat: 3488.1 of 44353.4 um2 of standard cells, 7.86%, limit under 8%
   PASS slvt_share: flat: 31030 of 292177 standard cells, 10.62%, limit 28%
   func   SS  setup WNS 7.3 ps TNS 0.0 ps  hold WNS 21.6 ps ... worst hop setup 366.7 ps (u_slice3 -> u_slice4), hold 54.9 ps (u_slice7 -> top)  PASS
   func   SS  clocks: insertion 589.0 ps (limit 600), skew 82.2 ps (limit 100), tap spread 4.5 ps (limit 20)  PASS
   func   FF  setup WNS 210.8 ps TNS 0.0 ps  hold WNS 1.1 ps ... hold 20.8 ps (u_slice7 -> top)  PASS
   shift  SS  setup WNS 5.2 ps TNS 0.0 ps  hold WNS 21.6 ps ...  PASS
   shift  FF  setup WNS 219.3 ps TNS 0.0 ps  hold WNS 1.1 ps ...  PASS

Run times, from the stage stamps (8 threads; the slice's sign-off ran beside
the top's build, the own checks beside the top's sign-off):

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - slice synthesis, floorplan, placement, clock tree
     - 8 min
   * - slice routing (global and detailed)
     - 45 min
   * - slice hop stage
     - 55 min
   * - slice final stage and GDS
     - 12 min
   * - slice sign-off
     - 13 min
   * - top views of the slice, synthesis, floorplan, placement, clock tree
     - 16 min
   * - top routing
     - 64 min (46 min on the tenth pass; the slice's slew ECO trial ran beside it)
   * - top hold ECO stage
     - 10 min
   * - top final stage and GDS
     - 13 min
   * - hand-off views (top views, flat timing, hand-off SDC, merged GDS check, pin table)
     - 19 min
   * - top sign-off, and the own checks beside it (the top's scan shift 36 min)
     - about 47 min

It is a run of commit 56540fb only, not of the commits after it, which add
the slew ECO.

Slice slew: third attempt, a slew ECO on the routed slice
---------------------------------------------------------

The tenth pass left 4 pins on two nets at 0.3521 ns at SS (limit 0.32 ns).
Both run from repair buffers in the west of the slice (wire10901, BUFx6f, and
place6571, BUFx5, at x = 35 um) to an OR3x1 and an OA21x2 beside the east hop
registers (x = 141 um), about 105 um apart. Their wires, read from the routed
database, are about 175 um long: net10900 has 44.7 um on M2, 46.1 on M3, 61.7
on M4 and 24.0 on M5 for a rise of 1.5 um, so they go round the congested
east column on the thin lower layers. Global routing's repair aims a fifth
below the limit (0.256 ns) and had seen them pass; the flow's own extraction
of the final slice gives the same 352.1 ps as sign-off, so the miss can be
found in the flow once the slice is routed.

A new stage after the hop stage (`make slice-slew`,
`flow/wdu_slice/slew_eco.tcl`) reads the hop stage's last database, extracts
it on a copy and times SS, TT and FF in sessions of their own, loaded as
sign-off loads them (`scripts/slew_eco.py`, through the sessions of
`scripts/vt_swap.py`). Every net with a pin within 10% of the limit is listed.
The resizer may then buffer those nets alone (every other net is held from
buffering) with wires of at most 50 um, new and resized cells are legalised
with every other cell locked, their nets lose their wires, and the slice is
routed again in detail. The result is extracted and timed again; the stage
stops if a pin is still over the limit (after a second round) or if the
router leaves a marker.

On the tenth pass's routed slice (run on 4 threads, beside the clean run):

.. code-block:: text

   [INFO FLW-1074] slew ECO round1: SS      112656             34          4     352.1     -22.0      24.5
   [INFO FLW-1074] slew ECO round1: TT      112656             19          4     340.4      48.0      11.4
   [INFO FLW-1074] slew ECO round1: FF      112656             20          2     335.4      86.4       1.1
   [INFO FLW-1074] slew ECO round1: Nets with a pin over the threshold: 11
   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0038] Inserted 19 buffers in 11 nets.
   [INFO FLW-1081] slew ECO: round 1, 19 cells added, 0 resized, 30 nets routed again
   [INFO DRT-0199]   Number of violations = 825.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1071] slew ECO: round 1 routing took 33.7 min
   Slew at func mode, threshold 320.0 ps (0% below the limit of 320.0 ps)
   corner    pins over threshold over limit  worst ps  setup ps   hold ps
   SS      112694              0          0     287.9     -22.2      24.9
   TT      112694              0          0     275.8      47.8      11.4
   FF      112694              0          0     287.2      86.2       1.1
   [INFO FLW-1084] slew ECO: passed

(The columns are the pins timed, those over the threshold, those over the
limit, the worst slew, and the worst setup and hold of the session, before
the final stage's threshold swaps.) The 19 buffers are BUFx2 to BUFx6f in L
and R, and one BUFx24 for net6621, which has 53 loads.

The routing was first tried the way the top's hold ECO routes: only the
changed nets, in a scratch session where every other net is held as special
wiring (`flow/common/route_changed_nets.tcl`). In the slice that left 34
markers, 23 of them M2 shorts, which no iteration removed, and the router's
sixth iteration (on stubborn tiles) grew to 23 GB beside the clean run and
was stopped. Freeing the nets named in the markers as well, three times over,
brought them to 14 (13 M2 shorts, one spacing): each new cell stood under M2
wires of nets that the scratch session held. The stage therefore routes the
slice again in detail with every other wire in place as a start, which the
router may move (`flow/common/route_again.tcl`), as the hop stage does.

The final stage's threshold swaps then took setup from -22.2 ps to 0.994 ps
at SS (6 output inverters, as on the tenth pass). The slice's full sign-off
(`signoff run signoff/wdu_slice.toml -j 5`, output in
`build/signoff_slice_dev`):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 348 s
         fail pending/slew/*: nothing fails under the pending row wdu_slice:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 351 s
   PASS  drc          3 of 3 items passed, 978 s
   SIGNOFF FAIL wdu_slice (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

With the row removed, `--only electrical` passes (13 of 13). Figures of that
run: setup 0.994 ps at SS, hold 1.094 ps at FF, IR drop 0.30% (2.1 mV),
power 53.0 mW, port skew 40.6 ps, 0 router markers, 0 DRC violations, cell
area 4,909 um2 (4,907 before). The slew ECO is the third attempt on this
class, and it closes it.

The stage's judgement was seen failing: on the tenth pass's final slice with
`--fail-over-limit` it exits 1 (`10 pins over the limit of 320.0 ps`, the 4 at
SS and TT and the 2 at FF), and with a missing SPEF it exits 2. The cases in
`tests/cases/slew_eco/` (in CI) pass results within the limit and fail or stop
on a pin over it, a garbled line, results without their closing line and
results without the pin count.

This stage first ran on 4 threads, beside the clean run. It was run again on
8 threads, as the flow runs it, on the same input: the hop stage's last
database, whose MD5 equals the clean run's, so a clean build of commit
48ed488 reads the same database. That run took 18.8 min (its detailed route
16.3 min), added the same 19 buffers, left 0 markers, and measured the same
figures to 0.1 ps (worst slew 287.9, 275.8 and 287.2 ps at SS, TT and FF;
setup -22.2 ps and hold 1.1 ps before the final stage). The final stage, the
sign-off and the top above were run on the 4-thread result.

Top on the slice with the slew ECO
----------------------------------

`make top-final` built the top again from synthesis on the new slice's views
(8 threads, 1 h 40 min beside the clean run). Detailed route ended with 0
markers. The hold ECO stage put in 8 delay cells (HB1xp67, at activation
ingress data registers; the tenth pass needed 2) and passed. The final
stage's threshold swaps (6) took mission-mode setup from -8.3 ps to 12.0 ps
at SS, but shift-mode setup only from -25.7 ps to -2.5 ps:

.. code-block:: text

   shift  SS     setup       -25.746    -2.548         95     10              95     32          0
   Misses left below the margin (32):
     SS setup -2.548 ps (shift) u_reset_control.ring_rst_stage$_DFF_P_/SE from scan_en: scan_enable_ring_1
       BUFx6f_ASAP7_75t_SL is the fastest flavour; scan_enable_ring BUFx12f_ASAP7_75t_SL is the fastest
       flavour; input354 BUFx16f_ASAP7_75t_SL is the fastest flavour

The top's sign-off without DRC, bench, gate simulation, mutants, coverage,
RTL, equivalence and crossings (`signoff run signoff/kericho_wdu.toml --only
lock,size,structure,placement,macros,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals
-j 6`, output in `build/signoff_top_dev`):

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 141 s
         fail setup/shift/SS: -0.002548 ns (at least 0), scan_en to u_reset_control.ring_rst_stage$_DFF_P_/SE; 10 of 25837 endpoints miss, by 0.01412 ns in all
   ERROR goals        1 of 2 items passed, 0 s
         error mac_rate_per_lane: this run measured no figure bench_macs_per_cycle; ...
   SIGNOFF FAIL kericho_wdu (not signed off): 17 passed; failed: slack, goals; not applicable: levels; not run: ...

The goals error is the bench that this run left out (the outline goal, 220,224
um2, passed). Routing (0 markers), LVS, IR drop (1.88%, 13.2 mV), clocks
(port skew 43.8 ps, clock slew 43.1 ps), electrical and power pass; hold is
3.3 ps at FF and mission-mode setup 12.0 ps at SS.

The miss is in the ring flip-flops' scan-enable branch
(`flow/kericho_wdu/scan_stitch.tcl`), whose paths from `scan_en` are timed in
shift mode against the port's budget. The tenth pass's top met the same
paths by 5.2 ps after the same swaps; this build's routes, on slice views
that differ only by the slew ECO, left them 2.5 ps short with all three
buffers of the branch at the fastest flavour. The branch has no margin
against a change of routes, and the fix is in how it is built (larger or
more leaf buffers, or its root beside the port buffer), which needs a top
run. The miss stands in `signoff/pending` (`kericho_wdu:slack:setup/shift/SS`)
with that figure, not yet worked on. `signoff run --only slack` with the row
reads OPEN.

What ran and what did not
-------------------------

Ran: `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit
56540fb with `build/` absent (both levels from synthesis, both full
sign-offs, the own checks, the hand-off views); the slew ECO stage on the
tenth pass's routed slice three times (twice with the changed nets routed
alone, stopped at 23 GB and failed with 14 markers, then as adopted on 4
threads), once more on 8 threads, the slice's final stage, its full sign-off and `--only electrical` without the
pending row; the top from synthesis on the new slice, its sign-off without
DRC, bench, gate simulation, mutants, coverage, RTL, equivalence and
crossings, and `--only slack` with the new pending row; the slew judgement's
failing inputs; the CI dry run on commit 54fa951.

Not run: `make signoff` from a clean checkout of commit 48ed488 or later;
the final stage, sign-off and top on the 8-thread slew ECO result; the own checks and the hand-off views on
the top built on the new slice; that top's DRC, bench, gate simulation and
equivalence; the release. The slice's and the top's layout pictures were
not drawn again.

Run times outside the clean run: slew ECO stage 37 min on 4 threads (its
detailed route 33.7 min) and 18.8 min on 8, slice final stage 13 min, slice sign-off 16 min
(-j 5), top from synthesis to GDS 1 h 40 min on 8 threads beside the clean
run, top sign-off without DRC 10 min.
