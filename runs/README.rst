Runs
====

One line for each run that decided something. Setup is at SS and hold at FF,
both with 5% OCV and the specification's uncertainty; before the clock tree
the clocks are ideal, so those figures are estimates. Area is the standard-cell
area without the SRAMs or slices.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis, two lanes
     - slice
     - 69c4a6a
     - synthesis
     -
     -
     -
     -
     -
     - 3,630
     - `lanes_decision.rst`
   * - synthesis, one lane
     - slice
     - 69c4a6a
     - synthesis
     -
     -
     -
     -
     -
     - 2,808
     - `lanes_decision.rst`
   * - first placement
     - slice
     - e3880d6
     - detailed placement
     - -43.1
     - -79.2
     - not judged
     - not run
     - not run
     - not recorded
     - `slice_place.rst`
   * - hop registers beside their pins
     - slice
     - be4bad7
     - detailed placement
     - 0 (+21.0 worst)
     - 0
     - -21 (before hold repair)
     - not run
     - not run
     - 4,569
     - `slice_place.rst`
   * - first top placement
     - top
     - 344d9bd
     - detailed placement
     - -101.5
     - -846.3
     - -6.9 (before hold repair)
     - not run
     - not run
     - 4,161 (synthesis)
     - `top_place.rst`
   * - duplicated selects, clock-gated stores
     - top
     - 69158a8
     - detailed placement
     - -16.3
     - -16.3
     - not judged
     - not run
     - not run
     - 3,506
     - `top_place.rst`
   * - registered scale lookup, credits selected late
     - top
     - e72aa4d
     - detailed placement
     - 0 (+126.0 worst)
     - 0
     - -6.9 (before hold repair)
     - not run
     - not run
     - 3,512
     - `top_place.rst`
   * - clock tree and first routing
     - slice
     - eddcc59
     - detailed route, stopped
     - 0 (+0.95, after tree repair)
     - 0
     - -62.3 at FF (hop inputs)
     - 4,119
     - 8,464 (pass 2)
     - 4,650
     - `slice_route_first.rst`
   * - clock tree experiments (cells, clusters, hold cells)
     - slice
     - cc08afb
     - clock tree
     - 0 (+4.8)
     - 0
     - +0.9 at FF (estimate)
     - 308
     - not run
     - 4,741
     - `slice_hop_hold.rst`
   * - routed slice, first full sign-off
     - slice
     - 3e162b7
     - GDS, sign-off
     - -132.2
     - -28,180
     - -23.9 at FF
     - 308
     - 40 markers
     - 4,741
     - `slice_route.rst`
   * - timing ECO of the routed slice, two attempts
     - slice
     - 19cb0ad
     - ECO routing, stopped
     - -12.5 (after repair, estimate)
     - -770
     - -27.6
     - not judged
     - 2,191 and 14,810, stopped
     - not recorded
     - `slice_route.rst`
   * - routed top, first full sign-off
     - top
     - a4ed0e8
     - GDS, sign-off
     - -220.0 (scan outputs)
     - -644.5
     - -1.1 at SS
     - 0
     - 109 markers
     - not recorded
     - `top_route.rst`
   * - flat timing of the assembly
     - both
     - d860e1e
     - flat STA, own checks
     - -210.4
     - -8,322
     - -23.9 at FF
     -
     -
     - 42,765 (assembly)
     - `flat_timing.rst`
   * - third pass, clock gates and port buffers
     - slice
     - b2c4f75
     - GDS, sign-off
     - -131.3
     - not recorded
     - -42.9
     - 105 (global route)
     - 9
     - 4,795
     - `third_pass.rst`
   * - third pass, clock layers M5-M7
     - top
     - b2c4f75
     - GDS, sign-off
     - -30.4
     - not recorded
     - +0.8
     - 0
     - 18 (inside slices)
     - 4,945
     - `third_pass.rst`
   * - fourth pass, hop-input delay cells at global route (trial)
     - slice
     - 7bae72c
     - detailed routing
     - not judged
     - not judged
     - +3.1 (estimate, hop inputs)
     - not recorded
     - 1,081 router markers
     - not recorded
     - `fourth_pass.rst`
   * - fourth pass, BUFx4 port buffers kept
     - slice
     - e18dc64
     - GDS, sign-off
     - -3.5
     - -4.9
     - -30.7
     - not recorded
     - 0 (19 router markers)
     - 4,806
     - `fourth_pass.rst`
   * - trunk guides on M7 (trial on the third pass's global routing)
     - top
     - 363fc0b
     - detailed routing
     - not judged
     - not judged
     - not judged
     - 0
     - 0 router markers
     - not recorded
     - `fourth_pass.rst`
   * - fourth pass, top on the new slice views
     - top
     - f8967c1
     - global route, stopped (EST-0005 after the antenna step)
     - not judged
     - not judged
     - -20.2 (during repair)
     - 695 (first route)
     - not run
     - not recorded
     - `fourth_pass.rst`
   * - fifth pass, slice rebuilt from the committed flow
     - slice
     - 8c4c0b2
     - GDS, sign-off
     - -61.7
     - -809.6
     - -45.4
     - not recorded
     - 2 (3 router markers)
     - 4,864
     - `fifth_pass.rst`
   * - hop input registers on clock buffers of their own (trial)
     - slice
     - 8c4c0b2 and a trial script
     - clock tree
     - not judged
     - not judged
     - not judged (hop groups 56.4 ps after the aim at FF)
     - not run
     - not run
     - not recorded
     - `fifth_pass.rst`
   * - top hold repair on placement parasitics (trial)
     - top
     - c360a81 and a trial script
     - global route
     - +6.0 (estimate)
     - 0 (estimate)
     - +9.7 (estimate)
     - 686
     - not run
     - not recorded
     - `fifth_pass.rst`
   * - hop input registers under one root buffer at the west edge (trial)
     - slice
     - 8c4c0b2 and a trial script
     - clock tree
     - not judged
     - not judged
     - not judged (hop leaves 114.9 ps at FF, mean 144.3 ps)
     - not run
     - not run
     - not recorded
     - `fifth_pass.rst`
   * - fifth pass, top first run
     - top
     - 8c4c0b2
     - GDS, sign-off
     - -13.6
     - -13.6
     - -8.5
     - 0
     - 4 (0 router markers)
     - 4,953
     - `fifth_pass.rst`
   * - fifth pass, top second run (leaf split across the longer side)
     - top
     - 80e1f74
     - GDS, sign-off
     - -10.2
     - -10.2
     - -4.7
     - 0
     - 4 (0 router markers)
     - 4,952
     - `fifth_pass.rst`
   * - hop cells swapped, only their nets routed again (trial in the stage)
     - slice
     - 34f539b (earlier form of the hop stage)
     - ECO routing
     - not judged
     - not judged
     - +3.9 on hop inputs (own tables)
     - not run
     - 250 router markers after 20 iterations
     - not recorded
     - `sixth_pass.rst`
   * - sixth pass, slice with the hop stage and the threshold repair
     - slice
     - c3e5eec
     - GDS, sign-off
     - -9.4
     - -102.4
     - -6.8
     - not recorded
     - 0 (17 router markers)
     - 4,864
     - `sixth_pass.rst`
   * - sixth pass, top rebuilt on the new slice views
     - top
     - c3e5eec
     - GDS, sign-off
     - +17.0
     - 0
     - +1.3
     - 0
     - 0 (0 router markers)
     - 4,973
     - `sixth_pass.rst`
   * - seventh pass, slice repaired on its extraction in the hop stage
     - slice
     - f131f28
     - GDS, sign-off
     - -25.4
     - not recorded
     - +2.5
     - not recorded
     - 0 (1 router marker)
     - 4,872
     - `seventh_pass.rst`
   * - seventh pass, top rebuilt on the new slice views
     - top
     - f131f28
     - GDS, sign-off of slack, clocks and electrical only
     - +3.8 (threshold repair's own timing)
     - not recorded
     - +1.7 (same)
     - not recorded
     - 0 (0 router markers)
     - not recorded
     - `seventh_pass.rst`
   * - eighth pass, full sign-off of the seventh pass's top
     - top
     - ab52e1c
     - sign-off
     - +3.8
     - 0
     - +1.7
     - not recorded
     - 0 (0 router markers)
     - 4,993
     - `eighth_pass.rst`
   * - eighth pass, slice repaired after routing in the final stage (taken out)
     - slice
     - 5a669b7
     - GDS, sign-off of slack, electrical and routing only
     - -22.9
     - not recorded
     - not recorded
     - not recorded
     - 0 (1 router marker)
     - not recorded
     - `eighth_pass.rst`
   * - eighth pass, top from its tree stage (leaf copies, slew margin)
     - top
     - fb9427d
     - GDS, sign-off
     - +19.9
     - 0
     - -3.9
     - 0
     - 0 (0 router markers)
     - 4,994
     - `eighth_pass.rst`
   * - ninth pass, slice with scan-enable tree and header gap, hop stage stopped (GRT-0703)
     - slice
     - 8b38603
     - hop stage
     - -97.2 (on its extraction)
     - -1420.2
     - -0.3
     - 102
     - 5 router markers before the hop stage
     - not recorded
     - `ninth_pass.rst`
   * - ninth pass, slice, hop stage repair keeping buffers
     - slice
     - 9d66e2d
     - GDS, sign-off
     - -21.4
     - -54.3
     - +2.2
     - 102
     - 0 (0 router markers)
     - 4,925
     - `ninth_pass.rst`
   * - ninth pass, top on the seventh pass's slice (FIFO gates, scan-enable tree), hold ECO stopped
     - top
     - 8b38603
     - GDS, sign-off of slack, clocks and electrical only
     - -241.4 (shift mode; mission mode +2.7)
     - -22330.4
     - -2.0
     - 0
     - 0 router markers; deck not run
     - not recorded
     - `ninth_pass.rst`
   * - tenth pass, slice with the hop output nets held in the setup repair at global routing
     - slice
     - b3d4d5e
     - GDS, sign-off
     - +1.2
     - 0
     - +1.1
     - 102
     - 0 (0 router markers)
     - 4,907
     - `tenth_pass.rst`
   * - tenth pass, slice trial with hop pins every 2.25 M4 tracks (not adopted)
     - slice
     - b3d4d5e
     - detailed route
     - +20.3 (global route estimate)
     - 0
     - -10.7 (global route estimate)
     - 51
     - 2 router markers before the hop stage
     - not recorded
     - `tenth_pass.rst`
   * - tenth pass, hold ECO stage on the ninth pass's routed top
     - top
     - e57ac86
     - hold ECO
     - +2.7 (mission mode)
     - not recorded
     - +4.0
     - 0
     - 0 router markers
     - not recorded
     - `tenth_pass.rst`
   * - tenth pass, top on the tenth pass's slice (ring branch, column hops on M7, hold ECO)
     - top
     - db47194
     - GDS, sign-off
     - +5.2 (shift mode; mission mode +7.3)
     - 0
     - +3.8
     - 0
     - 0 (0 router markers)
     - 5,095
     - `tenth_pass.rst`
   * - eleventh pass, make signoff from a clean checkout, slice
     - slice
     - 56540fb
     - GDS, sign-off
     - +1.2
     - 0
     - +1.1
     - 102
     - 0 (0 router markers)
     - 4,907
     - `eleventh_pass.rst`
   * - eleventh pass, make signoff from a clean checkout, top
     - top
     - 56540fb
     - GDS, sign-off
     - +5.2 (shift mode; mission mode +7.3)
     - 0
     - +3.8
     - 0
     - 0 (0 router markers)
     - 5,095
     - `eleventh_pass.rst`
   * - eleventh pass, slice routing of the slew ECO with other nets held (not adopted)
     - slice
     - 48ed488 (trial)
     - slew ECO
     - not recorded
     - not recorded
     - not recorded
     - not judged
     - 14 router markers after three attempts
     - not recorded
     - `eleventh_pass.rst`
   * - eleventh pass, slice with the slew ECO stage
     - slice
     - 48ed488
     - GDS, sign-off
     - +1.0
     - 0
     - +1.1
     - 102
     - 0 (0 router markers)
     - 4,909
     - `eleventh_pass.rst`
   * - eleventh pass, top on the slice with the slew ECO
     - top
     - 48ed488
     - GDS, sign-off without DRC
     - -2.5 (shift mode; mission mode +12.0)
     - -14.1 (shift mode)
     - +3.3
     - 0
     - 0 router markers; deck not run
     - 5,107
     - `eleventh_pass.rst`
   * - twelfth pass, top with the ring enable leaves from the port buffer
     - top
     - d5515cd
     - hold ECO (stopped by its check)
     - -12.3 (mission mode, before the final stage; shift mode +9.0)
     - not recorded
     - -2.6
     - 0
     - 0 router markers
     - not recorded
     - `release_1_0_first_run.rst`
   * - twelfth pass, top with the hold ECO's second round
     - top
     - 135f595
     - GDS, sign-off without DRC, bench, gate simulation, mutants, coverage, RTL, equivalence and crossings
     - +8.6 (mission mode; shift mode +9.0)
     - 0
     - +3.9
     - 0
     - 2 Corner Spacing markers from the hold ECO; deck not run
     - 5,104
     - `release_1_0_first_run.rst`
   * - twelfth pass, hold ECO marker repair by routing both nets again (not adopted)
     - top
     - 135f595 (trial)
     - hold ECO
     - not recorded
     - not recorded
     - not recorded
     - not judged
     - 5 new markers after one attempt
     - not recorded
     - `release_1_0_first_run.rst`
   * - twelfth pass, hold ECO marker repair round keep-outs (not adopted)
     - top
     - 135f595 (trial)
     - hold ECO
     - not recorded
     - not recorded
     - not recorded
     - not judged
     - 3 new markers after three attempts
     - not recorded
     - `release_1_0_first_run.rst`
   * - release run, make signoff from a clean checkout, slice
     - slice
     - a8fdcd3
     - GDS, sign-off with the release bars
     - +1.0
     - 0
     - +1.1
     - 102
     - 0 (0 router markers)
     - 4,909
     - `release_1_0_first_run.rst`
   * - release run, make signoff from a clean checkout, top
     - top
     - a8fdcd3
     - GDS, sign-off with the release bars
     - +8.6 (mission mode; shift mode +9.0)
     - 0
     - +3.9
     - 0
     - 2 Corner Spacing markers from the hold ECO (open)
     - 5,104
     - `release_1_0_first_run.rst`
   * - release 1.0, the first top routed again in place from every wire (stopped)
     - top
     - a8fdcd3 (trial)
     - detailed routing, second iteration
     - not recorded
     - not recorded
     - not recorded
     - not judged
     - 121 violations after the first iteration (14.1 min)
     - not recorded
     - `release_1_0.rst`
   * - release 1.0, hold ECO with 9,355 nearby nets regular in the scratch session (not adopted)
     - top
     - cc55b17 (trial)
     - hold ECO
     - not recorded
     - not recorded
     - not recorded
     - not judged
     - 596 violations after the first iteration (8.6 min)
     - not recorded
     - `release_1_0.rst`
   * - release 1.0, hold ECO with 4,788 nearby nets fixed in the scratch session (not adopted)
     - top
     - cc55b17 (trial)
     - hold ECO
     - not recorded
     - not recorded
     - not recorded
     - not judged
     - 422 violations at half the first iteration
     - not recorded
     - `release_1_0.rst`
   * - release 1.0, hold ECO marker comparison and attempts, development build
     - top
     - f4914ad
     - GDS, sign-off
     - +8.6 (mission mode; shift mode +9.0)
     - 0
     - +3.9
     - 0
     - 0 (0 router markers; 2 new markers after the first attempt, none after the second)
     - 5,104
     - `release_1_0.rst`
   * - release run, make signoff from a clean checkout, slice
     - slice
     - a571264
     - GDS, sign-off with the release bars
     - +1.0
     - 0
     - +1.1
     - 102
     - 0 (0 router markers)
     - 4,909
     - `release_1_0.rst`
   * - release run, make signoff from a clean checkout, top
     - top
     - a571264
     - GDS, sign-off with the release bars
     - +8.6 (mission mode; shift mode +9.0)
     - 0
     - +3.9
     - 0
     - 0 (0 router markers)
     - 5,104
     - `release_1_0.rst`
   * - release 1.1 run, make signoff from a clean checkout, slice
     - slice
     - 96f9d99
     - GDS, sign-off with the release bars
     - +1.0
     - 0
     - +1.1
     - 102
     - 0 (0 router markers)
     - 4,909
     - `release_1_1.rst`
   * - release 1.1 run, make signoff from a clean checkout, top with the result port closing at the third reset edge
     - top
     - 96f9d99
     - GDS, sign-off with the release bars
     - +7.7 (mission mode; shift mode +17.5)
     - 0
     - +5.1
     - 0
     - 0 (0 router markers)
     - 5,102
     - `release_1_1.rst`
