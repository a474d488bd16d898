Kericho-WDU design review
=========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it: ordinary operation, limits
and errors, mode changes, and the budgets. Each finding below held for the plan
and changed it. Rows R1 to R14 come from that review, rows S1 to S5 from a
second reading of the plan, and rows B1 to B10 from a review of the hop
budget change (150 to 250 ps a side, plan section Budgets), which took only
the requirements and the changed section. Rows C1 to C9 come from a review of
three later changes, again with only the requirements and the changes: the
top's scan chains leaving slice 7 into the top's flip-flops, the denser M8
and M9 mesh with bump pads, and the balancing of the top logic's clock tree. Rows D1 to D6 come from a
review of the third pass's changes in the same way: every clock gate made the
SLVT ICGx4, a BUFx4 beside each top port, and the top's clock nets that drive
no register on M5 to M7 with the vertical trunk on M5. Rows D7 to D12 come
from a review of the fourth pass's changes, again with only the requirements
and the changed plan: the trunk moved to M7 in the routing guides, long leaf
nets of the top tree split in two, BUFx4 port buffers in the slice, and a
scripted pass that adds delay cells to hop inputs short of hold. Rows E1 to
E7 come from a review of the sixth pass's changes with only the requirements
and the changed plan: the hop input cells chosen on the extracted slice, the
top registers aimed 5 ps ahead of the slices, and a threshold-voltage repair
before the final report of both levels. Rows F1 to F9 come from a review of
the seventh pass's changes in the same way: a repair of the whole slice on
its extraction in the hop stage, with the scan inputs' hold cells moved to
their registers, leaf nets of the top tree cut at their widest gaps, and a
buffer on every top wire over 120 um. Rows G1 to G12 come from a review of
the eighth pass's changes with only the requirements and the changed plan:
a repair of the routed slice on its extraction in the final stage (tried
once and taken out), parts of a cut leaf net driven by copies of the leaf
buffer, and a 20% slew margin in the top's repair at global routing. Rows H1
to H10 come from a review of the ninth pass's changes with only the
requirements and the changed plan: the test controls held low in mission
mode and the scan enable timed in shift mode at both levels, scan-enable
trees built by location, the upper header SRAM set 0.288 um apart, the
result FIFO's clock gates on one branch, and a hold ECO stage on the routed
top. Rows I1 to I15 come from a review of the tenth pass's changes in the
same way: the column splits' hops to their taps moved to M7, the hold ECO's
changed nets routed alone with every other net held as special wiring, and
the hop output registers' nets held from buffering in the slice's setup
repair at global routing. Rows J1 to J3 come from a review of the twelfth
pass's change in the same way: the ring flip-flops' scan-enable branch
without its root buffer, one buffer for each group of at most 12 pins driven
straight from the port buffer. Rows K1 to K5 come from a review of the
second round in the top's hold ECO stage, with only the requirements and the
changed plan. Rows L1 to L7 come from a review of the marker check and
repair added to that stage after the first release run, in the same way. The
last column names the test or run that covers the row, or says that it is
still open.

Bench runs are runs of the top-level testbench (`tb/kericho_wdu_tb.sv`), named
by their plusargs. Own scripts are under `scripts/` and `tests/`.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With refill allowed one cycle after the last pass command, header beats
       write bank B from about cycle 3 while slice 0 still reads a header word
       every two cycles, so the last pass decodes the next tile's headers.
     - high
     - A bank is refilled only `BANK_FREE_CYCLE` cycles after its last pass
       command reached slice 0, after the slice's last read of it.
     - bench runs `test=workload` and `test=earliest` (next tile offered as
       early as the port takes it, checked against the model)
   * - R2
     - A producer that sends payload slice by slice halves the payload rate,
       so at width 8 the refill takes about 2,300 cycles against 2,048 of
       decode and throughput falls to about 114 MACs a cycle.
     - medium
     - The interface asks for consecutive payload beats to different slices
       and states the rate otherwise.
     - bench run `test=slice_order` (correct results, rate printed)
   * - R3
     - The next vector can overwrite the shadow activations about seven cycles
       before the copy, and copying at the command gives the previous pass's
       last row the wrong vector.
     - medium
     - The copy happens when a pass's first weights reach the multipliers, and
       the top sends the next vector only after that cycle in slice 0.
     - bench run `test=earliest` (back-to-back passes, next vector at the
       earliest cycle, row by row against the model)
   * - R4
     - Scales of a bank are rewritten while its last rows are still in flight,
       so rows 61 to 63 use the next tile's scales.
     - medium
     - The result unit releases a bank's scales after row 63 of its last pass;
       scale beats wait for that.
     - bench run `test=earliest` (tile swaps with distinct scales at once)
   * - R5
     - With `res_out_ready` low, a new pass starts while beats of the previous
       pass are still in the chain, and 17 beats meet a 16-beat FIFO.
     - high
     - Result credits: 8 taken at pass start, one returned per beat sent.
     - bench run `test=backpressure`; an assertion in the result unit that the
       FIFO never overflows
   * - R6
     - Slice 7 leaves reset 15 cycles after the top, so stale row sums reach a
       result unit already out of reset and `wgt_in_ready` rises while slices
       are still in reset.
     - high
     - Core reset stretched to at least 32 cycles; ports and result unit stay
       in reset until the reset bit returns from slice 7.
     - bench run `test=core_reset` (reset in mid-traffic, ports closed, access
       in the first cycle after)
   * - R7
     - The ring domain has no scan chain that stays in one clock domain.
     - medium
     - A fifth chain on `ring_clk`; reset synchronizers are the only non-scan
       flip-flops and `test_mode` bypasses them.
     - scan shift simulation of the routed slice (four chains pass) and the
       chain trace of the floorplan check in CI; the top's five chains are
       simulated by `scripts/own_checks.sh` (`runs/flat_timing.rst`)
   * - R8
     - An illegal width corrupts every later row of the pass, but only one row
       would be flagged, and a raw 96-bit length would overrun the window.
     - medium
     - Illegal widths decode as 8; the flag stays set to the end of the pass,
       flagged rows read 0x7FC1, are counted and set a status bit.
     - bench run `test=bad_width`
   * - R9
     - The slice does not fit 126 um at 52%: the macro channels and the hop pins
       need more room than the first estimate gave.
     - high
     - Utilization counted as sign-off counts it; the slice came out at
       153.36 um square with an 86 um macro row, channels of 17.28 and
       9.07 um sized by track count, and a 63 um logic band.
     - floorplan check in CI (`scripts/check_floorplan.tcl`); slice placed at
       52.7% with WNS 0 at SS (`runs/slice_place.rst`); the tenth pass's
       slice routes with no marker and meets setup and hold, while global
       routing still overflows by 102 in one gcell column beside the east pin
       band (`runs/tenth_pass.rst`), open
   * - R10
     - Hop register clock offsets of plus and minus 40 ps break hold inside the
       slice on about 530 bits.
     - high
     - No offsets; hop registers on the balanced tree; 30 ps minimum from each
       input pin to its register at FF.
     - flat timing of the routed assembly: every hop meets hold at FF (worst
       43 ps) and setup at SS (worst 253 ps), after the budget went to 250 ps
       a side (`runs/flat_timing.rst`, `runs/slice_hop_hold.rst`); on the
       tenth pass every hop meets hold at FF (worst 20.8 ps) and setup at SS
       (worst 366.7 ps), hold buffers are 7.86% of the assembly and the skew
       across the hierarchy 82.2 ps at SS (`runs/tenth_pass.rst`)
   * - R11
     - The 3-to-4 turn does not fit a 10 um margin, since its 562 nets nest.
     - medium
     - 20 um east margin and routes over slices 3 and 4 on M6 and M7.
     - top global route without overflow; flat timing of the 3-to-4 hop:
       259 ps of setup at SS and 184 ps of hold (`runs/flat_timing.rst`)
   * - R12
     - An SRAM clock lead of 50 ps built at SS shrinks to about 28 ps at FF,
       short of the macros' 50 ps hold.
     - low
     - Lead set at FF (at least 35 ps); one hold buffer per SRAM input
       budgeted.
     - slice clock tree: SRAM lead 59 to 62 ps at FF, estimate
       (`runs/slice_hop_hold.rst`); the slice's sign-off shows no hold miss
       at an SRAM pin
   * - R13
     - Cell limits twice the estimates were read against 1.5 times the planned
       size.
     - none
     - Not a fault; `LANES` is set to come nearest the estimates.
     - first synthesis of both levels, recorded in the runs table
   * - R14
     - The top's 2% share of IR drop looks tight for the SRAM power density.
     - open
     - Grid sized again: an M8 and M9 mesh fed from 16 um bump pads on a
       50 um grid. The top's IR drop from the bumps is 1.86% (13.0 mV) on
       VDD against 2%, and the slice's 0.30% from its own pins.
     - top sign-off ir (`runs/eighth_pass.rst`, `runs/top_grid.rst`); slice
       sign-off ir (`runs/ninth_pass.rst`)
   * - S1
     - Nothing marks a tile complete. A tile at width 4 sends 64 payload beats
       per slice, so counting 128 never starts a pass, and counting headers
       starts it before the payload has arrived.
     - high
     - A commit beat on the weight port, after all beats of the tile, marks the
       bank full and carries the batch count. Later beats for the bank wait
       until it is free.
     - bench runs `test=workload` (mixed widths) and `test=earliest`
       (batch 1 and 16)
   * - S2
     - The top's IR check could pass loaded only by its own cells, since the
       slices are abstracts there.
     - medium
     - The top's IR run draws each slice's full power at its M5 pins, and a
       slice without a power figure fails the run.
     - the top's IR run with 53.0 mW a slice (`runs/tenth_pass.rst`)
   * - S3
     - A core reset during a ring access to a core register can stall the ring
       or repeat a control write after the reset.
     - medium
     - The ring stop sees the synchronized core reset and answers with an
       error; both handshake halves return to idle after either reset, and the
       core ignores a request until it has seen it low once.
     - bench runs `test=core_reset`, `test=ring_reset` and
       `test=reset_ring_access` (resets swept across pending reads and
       writes)
   * - S4
     - An asynchronous reset assertion reaches flip-flops with synchronous
       reset only, so some may take it a cycle later than others and a
       message can be offered half reset.
     - medium
     - The synchronizer output passes two plain flip-flops before any logic
       uses it, so assertion is synchronous too.
     - `tests/reset_stages/check.py` in CI, which found the core's first plain
       stage feeding the port logic (fixed in the same commit); the crossings
       check of the sign-off (passes on the placed top); bench runs
       `test=core_reset` and `test=ring_reset`
   * - S5
     - Port delays had no stated clock reference; with 500 ps of insertion a
       budget from the pin cannot be met, and neighbours timed from the pin
       would corrupt inputs.
     - medium
     - Port delays count from the mean arrival at the port registers; the
       neighbours' required latency goes into the integration notes and the
       hand-off SDC.
     - flat timing of the tenth pass's assembly meets every external port in
       both modes at SS and FF (worst activation input hold 3.8 ps at FF);
       the hand-off SDC states the latency for SS, TT and FF (core_clk 505.9,
       410.4 and 360.6 ps) and agrees with the sign-off constraints within
       0.36 ps on every port (`runs/tenth_pass.rst`). Weakness left: outputs
       are timed against the reference register's late arrival for setup and
       its early one for hold, which is easier than a neighbour's own
       variation by about 73 ps at SS
   * - B1
     - The chain ends at the top logic have no budget, and nothing ties the
       top registers' clock to the slice mean. A top tree 60 ps shorter than
       the slice's at FF makes every slice 0 input miss hold by about 31 ps,
       and at SS the offset breaks the 100 ps skew limit.
     - high
     - The top's tree is balanced after the tree is built: the top registers
       are brought to the tap arrival plus the slice's mean insertion, which
       is written beside its timing views, with delay buffers ahead of the
       top tap.
     - flat timing: top to slice 0 has 253 ps of setup and 208 ps of hold at
       SS, slice 7 to top 107 ps of hold (`runs/flat_timing.rst`); the skew
       across the hierarchy is 122 ps at SS, still over its limit
   * - B2
     - Scan hops between slices have no budget and no logic; with 45 ps of
       neighbour skew a hop misses hold by 26 ps at FF.
     - high
     - Every slice scan output leaves through a lockup latch, which gives
       half a shift period of hold. The top's core chains enter slice 0
       from the scan inputs and leave slice 7 into the top's own flip-flops,
       which the latch of slice 7 serves the same way.
     - flat timing in shift mode at FF; scan shift simulation
   * - B3
     - The hold side has no margin, and one worst placement (the 3-to-4 turn,
       about 30 fF) makes it optimistic for a 10 um channel (about 2 fF),
       where an output changes about 17 ps earlier at FF.
     - medium
     - Not changed in the slice constraints. The flat timing of every hop at
       FF judges it.
     - flat hold at FF on every hop: worst 43 ps (`runs/flat_timing.rst`)
   * - B4
     - The 45 ps of neighbour skew at FF has nothing behind it: taps trimmed
       within 20 ps at SS can lie 38 ps apart at FF when one branch is trimmed
       with wire and another with cells.
     - medium
     - Every branch of the H-tree has the same cells and wire by
       construction; the tap arrivals are reported at FF as well as at SS.
     - flat timing of the routed assembly: taps within 8.5 ps at FF and
       9.3 ps at SS; hold at FF on the 1-2 hop 150 ps, on the 5-6 hop 43 ps
       (`runs/flat_timing.rst`)
   * - B5
     - The figures given for the change were wrong (OCV is 5% of the
       insertion a side, and the port register may sit up to 50 ps off the
       mean), although 250 ps still leaves about 60 ps on the worst side.
     - low
     - The derivation in the plan was corrected.
     - slice setup at SS on chain_in and chain_out
   * - B6
     - Arithmetic slips: the two sides leave 470 ps, of which the wire and the
       skew take 180.
     - low
     - Corrected in the plan.
     - none needed
   * - B7
     - The input row's "at least 30 ps" leaves out the register's hold time
       and clock offset, and there is no output hold row.
     - low
     - The plan now states both as the checked minimum delays (-20 ps in,
       -15 ps out, against the mean edge at FF).
     - slice hold at FF on chain_in and chain_out
   * - B8
     - The mean edge had no corner; a single latency figure would put FF hold
       75 ps off.
     - low
     - Not a fault of the constraints, which take the reference register's
       own arrival at each corner; the plan says so.
     - slice timing at both corners
   * - B9
     - The review copy ended mid-sentence in the hold-buffer split.
     - none
     - Not a fault of the plan: the section was cut when it was copied for
       the review.
     - none
   * - B10
     - The SRAM read is scaled by 10% from its typical view, while the kit's
       cells are about 1.4 times slower at SS than at TT.
     - low
     - No path fails; the figure is marked as an estimate.
     - SS setup on the SRAM read paths in the slice sign-off
   * - C1
     - Balancing the top registers to the slices lifts the latest top
       register too: on the trial it stood at 697 ps (estimate), about 655 ps
       routed against the 600 ps insertion limit, and the slices' own latest
       register is near 636 ps.
     - high
     - The aim past the slices was cut from 50 to 25 ps, and later passes
       brought the latest flip-flop to 568.5 ps at SS (ninth pass).
     - flat clocks check (insertion) on the routed assembly
       (`runs/ninth_pass.rst`)
   * - C2
     - The top tap's delay buffers were marked do-not-touch before
       `global_connect`, so their supply pins stayed on no net (ODB-0383).
     - high
     - `global_connect` first; the trial shows no ODB-0383.
     - `signoff` grid on the routed top
   * - C3
     - The branch rounds stopped at their cap while the latest group crept
       later, because one SLVT buffer's delay exceeded the 12 ps tolerance.
     - medium
     - LVT delay buffers and an 18 ps tolerance: 6 rounds, 409 buffers, group
       means 562 to 580 ps on the trial.
     - CTS log lines FLW-0965 and FLW-0966
   * - C4
     - The 50 ps aim came from the latest register's shift (42 ps), while the
       means shifted 62 ps.
     - medium
     - The aim is 25 ps and is checked on the routed assembly rather than
       derived further.
     - flat clocks check (skew) on the routed assembly
   * - C5
     - Slice 7 to top had 107 ps of hold at SS only because the top sat about
       85 ps early; moving the top later takes most of it.
     - medium
     - None in the plan; flat timing measures the hop at SS and FF.
     - flat timing, hop hold at SS and FF
   * - C6
     - The IR gain cannot be credited to the grid, since the bump model
       changed at the same time, and only 0.14% is left.
     - medium
     - The plan states both changes and that their shares were not measured
       apart (`runs/top_grid.rst`).
     - `signoff` ir on the routed top
   * - C7
     - Chains 1 to 3 end 84 to 226 um north of the scan outputs, since the
       bands are cut by height.
     - low
     - None; in mission mode the outputs have 750 ps, and repair buffers the
       wires for slew.
     - mission-mode output setup and slew on `scan_out`
   * - C8
     - The SDC comment still said lockup latches drive the scan outputs.
     - low
     - Corrected: the core outputs carry the last top register of a chain.
     - none needed
   * - C9
     - SLVT delay buffers need the most cells and leak the most, and shrink
       more at FF than wire-dominated branches.
     - low
     - The branch buffers are LVT.
     - FF skew inside the top, flat timing
   * - D1
     - The requirements put the clock tree's upper levels on M6 and M7, and
       the vertical trunk (about 159 um up the column) now runs on M5.
     - high
     - None that meets the requirement yet. The router keeps the trunk on M5
       whenever M5 is in the clock range, and on M6 and M7 alone the column
       overflowed (`runs/third_pass.rst`). The trunk has the wide rule
       (0.12 um) on M5, and the item is listed as open in the README.
     - by-layer guide report of the H-tree nets; open
   * - D2
     - SLVT gates balanced against LVT and SLVT buffer chains at SS need not
       stay balanced at FF, and the difference lands on hops whose ends differ.
     - medium
     - None in the plan. Flat timing measures every hop's hold at FF.
     - flat timing, hop hold at FF
   * - D3
     - A result output launched near 525 ps after the pin edge has about 45 ps
       left for clock-to-output, the new port buffer and the pin wire.
     - medium
     - None in the plan. The outputs' budgets count from the mean arrival of
       the top's own port registers, not from the pin, so the case applies only
       if those registers are that late against their mean.
     - top sign-off, output setup on `res_out_*`
   * - D4
     - The reviewed excerpt placed `core_clk` at the north edge and the trunk
       at the southwest corner.
     - low
     - None: the north edge pin is the slice's own clock pin, described just
       before the excerpt, and the top's pin is at the southwest corner.
     - none needed
   * - D5
     - The die height does not add up: 2 x 153.36 + 10.01 + 2 x 0.27 is
       317.27 um, not 317.52 um.
     - low
     - Corrected in the plan from the floorplan's slice origins.
     - `scripts/check_outline.tcl`
   * - D6
     - The ring domain's clock gates take the SLVT ICGx4 with no timing need.
     - low
     - None. They are a few cells, and the SLVT share is measured.
     - own check slvt_share
   * - D7
     - The hops from each column split across the channel to its two taps
       (3 to 6 um) stay on M5, while the requirements put the tree's upper
       levels on M6 and M7.
     - high
     - The hops' M5 guides move to M7 before detailed routing, as the
       trunk's do, with wide M6 end guides to step past an M7 strap
       (`trunk_guides.tcl`). Before, the by-layer report gave 17.6 um of M5
       on these hops (eighth pass). Open in the README for column 2.
     - by-layer wire report of the H-tree nets on the tenth pass: columns 0, 1
       and 3 cross on M7 with 0.6 um of M5 left in via stacks, and column 2
       was routed on M2 and M3 (6.2 um) off its guides (`runs/tenth_pass.rst`);
       open for column 2
   * - D8
     - The trunk is moved after global routing, so the router never counted
       it on M7, and any later incremental global route would build its
       guides on M5 again.
     - medium
     - The rewrite is the last step before detailed routing, and no repair
       runs after it. A trial on the third pass's global routing routed with
       no marker and 155.4 um of the trunk on M7 (`runs/fourth_pass.rst`).
     - top router markers, by-layer wire report of `clknet_clock_trunk_1`
   * - D9
     - A split leaf puts one more buffer on its registers' clock path, off
       the path that the top shares with slices 0 and 7, and a leaf over
       about 180 um would leave halves still over 90 um.
     - medium
     - The split comes before the branch balancing, which counts each half
       as a group of its own. The longest leaf on the fourth pass's tree was
       127 um, so one split serves.
     - flat timing, hold at FF on the 7-to-top and top-to-0 hops; clock
       slew at sign-off
   * - D10
     - Delay cells added on global-route estimates are not checked after
       detailed routing, and the flat view of hops 1 to 2 and 5 to 6 has the
       longest unshared clock path.
     - medium
     - The pass was taken out of the flow after its trial left 1,081 router
       markers at the west hop pins. Hop hold is measured by the slice's
       sign-off and by flat timing.
     - slice sign-off hold at FF, flat timing of every hop
   * - D11
     - The insertion budget table leaves out the top logic's own tree.
     - medium
     - A row for the ninth tap to a top register was added to the plan.
     - own check insertion_delay
   * - D12
     - BUFx2 cells used as delay cells would be missed by a hold-area count
       that goes by cell type.
     - low
     - `scripts/check_cells.tcl` counts such cells (`hop_hold_<N>`) with
       the hold cells, though the pass that made them is out of the flow.
     - own check hold_area
   * - E1
     - A choice made in one corner's session alone picks cells that break
       the other corner: for BUFx4_R with HB4xp67_R (66.7 ps at FF, 154.5 ps
       at SS) the SS session would take both to SL and miss hold at FF by
       up to 3.9 ps, the FF session both to R and miss setup by about 30 ps.
     - high
     - The sessions only write tables. `scripts/hop_choice.py` takes each
       input's pair of masters from the hold and setup slacks of all three
       corners together. The plan now says so.
     - hop stage log (FLW-0996, every corner after the repair); slice
       sign-off setup and hold at SS, TT and FF
   * - E2
     - BUFx4 and HB4xp67 share their outline but not their pins, so a
       change between them on a routed slice leaves vias on the wrong pin.
     - medium
     - Such a swap removes the wires of the cell's nets, and they are routed
       again. The plan no longer calls the port buffer a fixed BUFx4.
     - slice routing, DRC and LVS at sign-off
   * - E3
     - Routing the whole slice again moves inputs that were not swapped, and
       the capture clocks with them (about 12 ps a fF at SS on an HB4xp67_R
       output), so an input with a few ps of margin can fail.
     - medium
     - A second round on the new routes measures every input again and
       swaps what moved. Routing only the changed nets was tried first and
       left 250 router markers at the west hop pins. Open: a second round
       that needs other pins routes those nets alone, which is the way that
       left the markers.
     - hop stage log after the repair (`runs/sixth_pass.rst`); slice sign-off
   * - E4
     - A threshold swap that speeds up a hop input's cells at SS also takes
       delay out at FF, and the slice is one master for all eight copies.
     - medium
     - The slice's threshold repair leaves every path from a hop input
       alone; the hop stage owns them. The top's repair touches only top
       cells.
     - flat timing of every hop at SS and FF
   * - E5
     - Nothing bounds the SLVT share in the swap steps: 1,132 cells a slice
       on the hop inputs alone would be 4.4 points.
     - medium
     - The own check of the SLVT share runs on each level and the assembly
       after both steps. Open: the steps themselves do not stop at a margin.
     - own check slvt_share
   * - E6
     - The plan's ratio of three between SS and FF for a delay cell is high
       against the kit's tables (2.0 to 2.5 for HB4xp67 at 20 ps of input
       slew), and the window really depends on each register's offset.
     - low
     - The plan now gives two to three (3.2 was read for HB4xp67_R on a
       slow hop input) and names the register offset.
     - plan text
   * - E7
     - Sound as worked: an HB4xp67 port buffer on an input drives at most
       about 2.3 fF (71 ps of slew at SS), and the top aim of 5 ps ahead of
       the slices keeps the top-to-0 hold and 7-to-top setup within their
       budgets. The aim is set at SS only.
     - low
     - HB4xp67 port buffers count as hold buffers (`scripts/check_cells.tcl`
       counts every HB cell). No HB4xp67 goes on an output.
     - own checks hold_area, insertion_delay, clock_skew, flat timing at SS
       and FF
   * - F1
     - The slice constraints give a scan input 600 ps after the mean edge in
       mission mode, while the lockup latch and port buffer of the slice
       before reach its pin at up to 673 ps in the assembly. With the plan's
       budgets for the 3-to-4 turn (120 ps of wire, 60 ps of skew) the
       arrival could reach 853 ps. The slice's own timing then does not
       stand for all eight placements.
     - high
     - The slice's shift-mode budgets now add up with the lockup latch that
       opens at the falling edge: scan inputs up to 5.5 ns and scan outputs
       by 5.32 ns after the mean edge, with the 3-to-4 turn's 120 ps of wire
       and 60 ps of skew. Mission mode holds the enable low, so the scan hop
       is not timed there at sign-off.
     - slice sign-off sdc and slack in shift mode; flat timing in shift mode
       (`runs/ninth_pass.rst`)
   * - F2
     - The scan inputs' hold cells serve a minimum delay of 0 ps against the
       rising edge, but the lockup latch that drives them launches on the
       falling edge, which leaves about 455 ps of hold at FF. The cells add
       up to 95 ps at SS to the path of F1 and count as hold-buffer area.
     - medium
     - Kept as it is: slice 0 takes its scan inputs straight from the top's
       ports, so a minimum of 0 against the rising edge holds in one of the
       eight placements, and the slice's constraints must serve all eight.
     - flat timing at FF (`runs/ninth_pass.rst`)
   * - F3
     - Nets that the slice repair changes are timed on estimates (no
       extraction exists for them in that session), and the estimates read
       long wires low.
     - medium
     - The repair runs inside an incremental global route, so the new cells
       get routes; it changed 56 cells. The threshold repair before the final
       report and the sign-off time the whole slice on a new extraction.
     - slice sign-off (`runs/seventh_pass.rst`)
   * - F4
     - A hold fix sized in a session with only the FF corner can cost more
       setup at SS than its margin.
     - medium
     - Sound as built: the repair session loads SS and FF together (the
       flow's two corners), each with the extraction.
     - slice sign-off setup at SS
   * - F5
     - With registers at equal spacing, cutting at the first widest gap
       peels one register off at a time (41 registers over 200 um gave 23
       buffers).
     - medium
     - Of the gaps within 0.5 um of the widest, the cut takes the one
       nearest the middle (14 registers 10 um apart give four parts of
       three or four). Open: gaps that differ by more than 0.5 um
       can still leave a small part.
     - tree stage log (FLW-0967)
   * - F6
     - Registers on a cut leaf gain a buffer stage, and nothing balances the
       parts afterwards, while the top's port registers must stay within
       30 ps of their mean.
     - medium
     - Every part hangs one stage below the leaf buffer, as the halves did
       since the fourth pass, and the top logic's branches are balanced
       after the cut in the same stage.
     - top sign-off clocks (port skew), own checks insertion_delay and
       clock_skew
   * - F7
     - The 120 um rule also catches the hop nets of the 3-to-4 turn. A trial
       put 219 buffers on them, 201 in the east margin.
     - medium
     - Nets on slice pins are held during that repair, so only top nets
       (308 buffers in the trial were on port-buffer wires) get buffers.
     - top global-route log; top routing at sign-off
   * - F8
     - The 120 um limit is not derived, and a 110 um wire of the same kind
       would still pass unbuffered while its extracted slew is about 1.67
       times the estimate.
     - low
     - Open. The limit comes from the longest activation wires (190 um)
       and their ratio of extracted to estimated slew. A calibration of the
       estimate's wire resistance against the extraction was not done.
     - top sign-off electrical, which passes on the tenth pass
       (`runs/tenth_pass.rst`)
   * - F9
     - The slice repair can make cells SLVT, and it does not hold the hop
       input registers, whose size moves their hold window.
     - low
     - The own check of the SLVT share runs on each level and the assembly
       after the repair. Open: the hop registers are not held; on this pass
       the repair resized 3 cells and cloned 2.
     - own check slvt_share; hop stage log (FLW-0996)
   * - G1
     - The plan did not state the 20% slew margin of the top's repair at
       global routing. A net of 90 to 120 um escapes the length rule, and
       with the 40% estimate error it passes at just under 0.256 ns and
       extracts at about 0.43 ns.
     - medium
     - The margin is now in the plan. The length rule and the margin were
       both derived from measured nets, and no calibration of the estimate
       against the extraction was made.
     - top sign-off slew (`runs/eighth_pass.rst`)
   * - G2
     - The plan did not say which corners the top's repair at global
       routing loads, and the FF slew (0.3202 ns) was above the SS slew
       (0.320 ns).
     - low
     - Both corners are loaded (the flow's CORNERS are slow and fast); the
       plan now says so.
     - top sign-off slew at SS and FF
   * - G3
     - Nets on slice pins stay held in that repair, so a failing net that
       also drives slice pins (the scan enable's fan-out, for example) gets
       no buffer.
     - low
     - The ninth pass's top passes sign-off's electrical check, so no net on
       slice pins was left over the slew limit.
     - top sign-off electrical (`runs/ninth_pass.rst`)
   * - G4
     - Only the hop and scan input chains are held in the slice's final
       repair, so it can resize the buffers of the output, scan-enable and
       test-mode ports, against the rule that each slice port keeps a
       buffer of the BUFx4 footprint.
     - medium
     - The final-stage repair was taken out of the flow after its first
       run (G6, G7). That run changed no port buffer: 11 new buffers and 5
       threshold swaps, all on the scan-enable tree.
     - `runs/eighth_pass.rst`
   * - G5
     - The final repair times SS and FF in one session, not one corner a
       session as sign-off does, and names neither the mode nor the source
       of each corner's parasitics.
     - medium
     - Taken out with the repair (G4).
     - `runs/eighth_pass.rst`
   * - G6
     - Nothing is extracted right after the partial reroute, and the repair
       leaves only 2 ps of setup and 1 ps of hold on placement estimates for
       the new nets.
     - medium
     - Borne out: the repair read +1.2 ps on its estimates, and the threshold
       repair's extraction after the reroute found -77.1 ps at SS on 94
       scan-enable pins (-22.9 ps on 32 after its swaps, with slew up to
       0.349 ns at SS and 0.377 ns at FF). The repair was taken out.
     - slice final stage (threshold repair report), `signoff run --only
       slack,electrical,routing` (`runs/eighth_pass.rst`)
   * - G7
     - The detailed router can rip up and move the wires of held hop-input
       nets, since dont_touch holds cells, not wires.
     - low
     - Borne out: after the reroute the hop input chain_in_data[359] missed
       setup by 0.6 ps at SS in shift mode. Taken out with the repair.
     - `runs/eighth_pass.rst`
   * - G8
     - The plan did not say that fillers go before legalization, or whether
       the hop input registers are held. A resized hop register moves its
       hold window.
     - low
     - Taken out with the repair (G4). Its run changed no hop register.
     - `runs/eighth_pass.rst`
   * - G9
     - The first use's figures (11 cells, 22 nets) need the list behind
       them, since a buffer that splits one net touches two.
     - low
     - The run record lists the 11 new buffers (9 on long wires, one clone
       and one for slew).
     - `runs/eighth_pass.rst`
   * - G10
     - A copy of the leaf buffer that drives only a few registers arrives
       earlier than the leaf buffer's own part, and branch balancing does
       not match the parts of one clock gate to each other.
     - medium
     - Accepted: the copies and the leaf buffer share one master and one
       input net, and a trial on the seventh pass's placement put the
       latest register of activation slot 0 19.3 ps after the slots' mean
       (31.3 ps with the extra stage). "First part" and "centre" (the mean
       of the part's registers) are now defined in the plan.
     - top sign-off clocks (port skew)
   * - G11
     - The plan had no rule for a leaf net driven by a clock gate, and the
       extra load that the copies put on the leaf buffer's input net is not
       checked.
     - medium
     - Only nets driven by the tree builder's leaf buffers are cut, which
       the plan now says. The input net's slew is judged by sign-off's
       clock slew check.
     - top sign-off clocks (slew)
   * - G12
     - The plan gave the port-register limit as 30 ps in two places and
       50 ps in its budgets.
     - medium
     - Sign-off's limit is 50 ps, and the plan now gives 50 ps throughout.
       Its 570 ps example uses the 30 ps setup uncertainty, which stands.
     - top and slice sign-off clocks (port skew)
   * - H1
     - The scan enable reaches the ring domain's scan flip-flops, and shift
       mode bounds those paths only by the crossings' maximum delay, so its
       change between shift and capture is checked against no `ring_clk`
       edge.
     - high
     - Open. Timing the enable against `ring_clk` as well makes its paths into
       the core domain crossings of their own, which the one-period bound
       then fails (0.3 ns of budget and about 0.9 ns of tree to slices 3 and
       4). The integration notes ask for the enable to settle within 0.3 ns
       of the core edge, and a tester must keep `ring_clk` quiet while it
       changes.
     - open
   * - H2
     - The plan gave the slice's scan ports no constraints for mission mode,
       where the lockup latches still drive the scan outputs.
     - high
     - The constraints have them: in mission mode the scan inputs get 600 ps
       and the scan outputs must leave by 720 ps after the mean edge (250 ps
       of output budget), which the latch opening at 500 ps meets. The plan
       now says so. Sign-off's mission mode holds `scan_en` low, so only the
       flow times the scan inputs there.
     - slice sign-off sdc and constrained checks; flat timing in func mode
   * - H3
     - The flows' mission mode gives the scan enable the whole cycle, which
       the top cannot meet with about 0.9 ns of tree to the slices.
     - medium
     - The top's flow constraints take the enable's setup out of mission
       mode (a false path for setup only, with its reason), so repair does
       not work on it. The slice's flow gives it the whole cycle, which its
       four levels of tree meet by far. The plan now says so.
     - top flow logs; flat timing in shift mode
   * - H4
     - The top's bisection tree leaves its upper nets long, since the slice
       pins stand 163 um apart: the root net can span the die, with a slew
       of about 1 ns unbuffered.
     - medium
     - Partly sound: the repair at placement buffers those nets (a trial on
       the eighth pass's placement put 55 buffers on 52 long nets and took
       the enable to the farthest slice in about 0.93 ns at SS). The upper
       levels are therefore repeated by repair, not by the tree. Open: a
       spine with its own repeaters was not built.
     - top placement log; top sign-off slew; flat timing in shift mode
   * - H5
     - The 0.3 ns budget counts from the mean edge, and the crossings' bound
       would count from the clock pin.
     - medium
     - Partly sound. The crossings' maximum delay ignores clock latency, but
       the input's budget counts from the reference register's arrival,
       which enters the data arrival, so the bound counts from the clock's
       source edge and leaves about 0.1 ns from the port to the ring
       flip-flops' SE pins at SS. On the routed ninth-pass top the balanced
       tree took about 0.97 ns there and missed by 323 ps on 95 pins. A
       branch of their own with a root buffer and leaves of 24 pins met by
       5.2 ps on the tenth pass and missed by 2.5 ps on the eleventh. The
       branch now has leaves of at most 12 pins driven straight from the
       port buffer, and the twelfth pass's top meets shift setup by 9.0 ps
       at SS with a ring SE pin as its worst path.
     - top sign-off setup in shift mode at SS (`runs/release_1_0.rst`)
   * - H6
     - The FIFO gates' trim adds one 16 ps step to any gate more than 7 ps
       behind, so it can overshoot, and it trims estimates at SS while the
       eighth pass's miss came from routed delays at FF.
     - low
     - Sound in part: the trim runs against a target fixed before its first
       round, so it stops. A trial at global routing put the row-to-entry
       hold at FF at 29.2 ps (10.3 ps before). What routing leaves is the
       hold ECO stage's.
     - top tree stage log (FLW-0959); top sign-off hold at FF
   * - H7
     - The hold ECO stage had no stated scope, and could add cells on hop
       nets in the channels or on clock nets, outside the hold-buffer count.
     - low
     - The stage works only on the top's failing hold endpoints in its own
       sign-off sessions. Its delay cells are HB cells, which the hold-buffer
       check counts.
     - hold ECO stage report; own check hold_area
   * - H8
     - Minimum delays were not stated for the scan enable in shift mode, nor
       the top's scan and reset port budgets, and slice 0's minimum of 0 is
       counted from its own mean edge.
     - low
     - The constraints set every minimum explicitly (0 for the scan enable at
       the top and 0.1 ns at the slice, 0 for the scan ports, and a bound of
       one core period on the resets). Slice 0's scan inputs keep their hold cells for the few
       ps between the two mean edges.
     - sign-off sdc check at both levels; flat timing at FF
   * - H9
     - The header stack is now 86.29 um tall with its halo, and 0.288 um is
       no multiple of the 0.27 um row.
     - low
     - Rows stop at the macros' 2 um halo, so no row or rail stands in the
       gap. The logic band keeps its pin band, which starts at 92.5 um.
     - slice floorplan check in CI; slice DRC and routing at sign-off
   * - H10
     - A 0.3 ns budget for the scan enable asks the chip for a retiming
       flip-flop beside each front end, which the integration notes did not
       say.
     - low
     - The integration notes now state the 0.3 ns window. Open with H1.
     - open
   * - I1
     - The step past an M7 supply strap is described for column 3 alone.
       Another strap pitch or offset, or a moved slice origin, puts a
       different hop under a strap, and a one-gcell M7 guide over it leaves no
       legal track.
     - medium
     - Every moved hop gets an M7 guide two gcells wider on each side (2.85 um
       in all against a 0.544 um strap), and M6 end guides as wide, whatever
       column it is in; the plan names column 3 only as the case seen.
     - by-layer wire report of the H-tree nets and the top's router markers
       (`runs/tenth_pass.rst`)
   * - I2
     - No M5 guide is stated at the tap end of a hop, so the via stack from M6
       down to the tap input could find a gap on M5.
     - low
     - The end gcells keep their M5 guides as the trunk's do
       (`trunk_guides.tcl` writes M5 and M6 guides at both ends of each moved
       run).
     - the guide script's own log (FLW-0992) and the top's router markers
   * - I3
     - Nothing checks the routed hops: their layers and the tap arrivals exist
       only after detailed routing.
     - low
     - `scripts/htree_layers.tcl` reports the layers of every H-tree net on
       the routed top, and flat timing gives the eight tap arrivals at SS and
       FF.
     - `runs/tenth_pass.rst`
   * - I4
     - The width of the tap nets on M5 is not stated, and a wide rule there
       would meet the `scan_en` and `test_mode` pins beside each slice clock
       pin.
     - low
     - The tap nets carry no non-default rule (only the nets above the taps
       get the H-tree rule), and the slice's test pins stand 20 M5 tracks
       (0.96 um) from its clock pin.
     - top routing and DRC in sign-off
   * - I5
     - The held-wiring check compares wires, not connectivity: a net losing a
       sink to the new cell, a legalisation shift or a master swap would keep
       identical wires that no longer meet their pins.
     - high
     - The driven net and the new cell's output net are the changed nets, and
       the check proves each joins all its pins; the stage stops if
       legalisation moves or changes any existing cell (FLW-1046), and it
       swaps no master. Opens and shorts on the result are left to sign-off's
       routing, DRC and LVS.
     - hold ECO stage on the ninth top (`runs/tenth_pass.rst`); sign-off
       routing, DRC and LVS
   * - I6
     - If the scratch database became the routed top, almost every net would
       stay special wiring, and antenna checks and extraction would see two
       nets.
     - medium
     - Only the changed nets' new wires are copied back into the stage's own
       session, which writes the routed database; the scratch session is
       discarded.
     - held-wiring check (36,795 nets compared, none special that was not
       before)
   * - I7
     - The scratch router may miss the main route's layer range, rules and
       blockages, so a new net could take M8 or M9 or sit at minimum spacing
       to a wide clock wire.
     - medium
     - The scratch session takes the flow's MIN_ROUTING_LAYER and
       MAX_ROUTING_LAYER and stops on a changed net with a non-default rule;
       held clock wires are obstacles with their real widths.
     - hold ECO stage log; sign-off DRC
   * - I8
     - Fillers under the new cells, their supply connections and the refill
       are not mentioned.
     - low
     - The stage removes the fillers, connects the new cells' supplies (it
       stops on one left unconnected, FLW-1045), refills and checks placement.
     - hold ECO stage on the ninth top
   * - I9
     - The cells are chosen on the extraction before the edit, and the
       rerouted nets move the slacks.
     - low
     - The stage extracts and times both corners and modes again after the
       reroute and stops on any new miss or any miss left at a treated
       endpoint.
     - hold ECO check (`tests/cases/hold_eco/run.sh`; ninth top: -2.0 ps to
       3.97 ps)
   * - I10
     - Holding the hop output nets hides the symptom; the output path's own
       slack is not given.
     - medium
     - The output path is reported at global routing (-2.8 ps at SS on
       chain_out_data[285] with the hold, before the hop stage's repair on the
       extraction) and at sign-off.
     - slice global-route log and sign-off output_setup
       (`runs/tenth_pass.rst`)
   * - I11
     - The later setup repair on the extraction does not hold the hop output
       nets, so the chains can come back there.
     - medium
     - The rebuffer cells of the final slice are counted.
     - `runs/tenth_pass.rst`
   * - I12
     - If the hold blocked slew repair, or a scan successor lay far away, an
       unbuffered wire would sit on the output path.
     - low
     - The hold covers only the setup repair; slew repair runs before it, and
       the chains are stitched by location along the column.
     - sign-off electrical (slew) on the slice
   * - I13
     - Resizing is the only setup lever left on these nets, and upsizing moves
       the output earlier at FF against the output minimum.
     - low
     - Both corners are read in the slice's sign-off (output setup and hold).
     - slice sign-off slack
   * - I14
     - The scan-input hold that the chains hid must now come from delay cells
       in the crowded column.
     - low
     - The hold cells are counted by class in the own checks.
     - `scripts/check_cells.tcl`, `scripts/hold_classes.tcl`
   * - I15
     - The change is not in the plan.
     - low
     - The plan's routing paragraph names it.
     - this row
   * - J1
     - The one-period bound is met, yet it does not say which `ring_clk` edge
       first sees the enable change. With the clocks asynchronous, a
       `ring_clk` edge 0.9 ns after the core edge at which the enable falls
       can find some ring flip-flops still shifting and others capturing.
     - high
     - This is the case of row H1, which stays open. The integration notes
       ask the tester to keep `ring_clk` quiet while the enable changes.
     - open, with H1
   * - J2
     - The plan gave the top's enable only its latest change (0.3 ns). A
       single input delay would make that the earliest change too, and hold
       in shift mode would assume it.
     - medium
     - Sound as built. The shift-mode constraints give the enable a minimum
       of 0 apart from its maximum, and the plan now says so.
     - top sign-off hold in shift mode at FF; flat timing in shift mode at FF
   * - J3
     - The port buffer now drives eight leaves and the tree's root, which
       takes back part of the removed stage's delay, and repair may split the
       net and put a stage back.
     - low
     - The routed database is read for the port buffer driving every leaf,
       and the ring pins' setup in shift mode is reported at SS.
     - top sign-off setup in shift mode at SS (`runs/release_1_0.rst`)
   * - K1
     - The port budgets count from the register nearest the mean clock
       arrival, which each session picks afresh. A pick 1 ps earlier after
       the second round makes every port input with less than 1 ps of spare
       hold miss without a cell, and sign-off picks afresh again, so a pass
       in the stage need not carry over.
     - high
     - Open. The reference is the sign-off's own rule, so the stage cannot
       fix it. The final stage's threshold-voltage repair times the final
       database with the same rule and a 3 ps hold margin at FF, and sign-off
       judges the result.
     - top sign-off hold at FF; flat timing at FF (`runs/release_1_0.rst`)
   * - K2
     - A setup miss is left to the final stage when its endpoint got no cell,
       even where a new cell's load or a rerouted driver net lies on its path
       (a neighbour on the same driver net going from +1.5 to -0.5 ps at SS).
       Where no swap recovers it, sign-off is the first to fail.
     - high
     - The choice already limits a neighbour's setup at SS and TT to the
       3 ps margin before routing, and every setup miss left is listed in the
       stage report. Open: the check does not trace which left miss has a
       changed net on its path.
     - hold ECO stage report; top sign-off setup at SS
   * - K3
     - The plan does not say what the second round does at a pin that
       already has a first-round cell.
     - medium
     - A second cell goes in front of the pin, chosen on the same tables,
       which weigh setup at SS with the cell in.
     - open (no case has needed it yet)
   * - K4
     - If the final stage does not stop on a miss that it leaves, a
       deferred miss that no swap recovers is first seen in sign-off.
     - medium
     - Open. The final stage reports what it leaves, and sign-off fails on
       it.
     - top sign-off slack
   * - K5
     - The second round's wiring check must exclude both rounds' nets, and
       the stage must stop before a second round when the first left a router
       marker.
     - low
     - Both are built so. The wiring check now takes each round's changed
       nets against the database at the round's start (the routed database
       for the first round), and a marker ends the rounds.
     - hold ECO stage report of the twelfth pass and of release 1.0
   * - L1
     - After the in-place route of the whole top, the router may have reworked
       unchanged nets far from any new cell. A setup miss that this causes at
       an endpoint without a new cell is left to the final stage, as if the
       cause were the new extraction's reference.
     - high
     - Open. The wiring check is not run after an in-place route, whose own
       report covers every net; the stage report says when one ran, and
       sign-off judges setup at every endpoint. Release 1.0 needed none.
     - hold ECO stage report; top sign-off setup at SS
   * - L2
     - A false marker of the checker that falls on a changed net's new wire
       is new by the comparison, so it costs an attempt and can end in the
       in-place route.
     - high
     - Open as a cost, not as an escape: a false marker only makes the stage
       do more. A second check in a box centred on each marker did not
       help, since the checker reported the same false markers there (124 of
       124 on the first release run's top).
     - hold ECO stage report
   * - L3
     - The box follows the round's guides, which change when a cell moves,
       and a held wire at a guide's edge could fall outside it.
     - medium
     - Built so: each attempt checks the database before the round and the
       one after it on the same box, drawn afresh round the current guides
       with a margin of 2 um.
     - window_markers cases; hold ECO stage report of release 1.0
   * - L4
     - A marker between a new cell's own shapes and a held net names the
       instance, not its nets, and would get a keep-out, which cannot move
       a cell.
     - medium
     - A new cell that a marker names moves.
     - open (no case has needed it yet)
   * - L5
     - A keep-out round a marker next to a pin of a changed net can cover the
       pin's access, and the scratch router leaves the net open, which stops
       the stage.
     - medium
     - A keep-out that would cover a pin of the round's nets is not made,
       and every new cell on the marker's nets moves instead.
     - open (no case has needed it yet)
   * - L6
     - A moved cell is timed only after the round, so a move that costs hold
       stops the stage rather than trying the next place. The longer wire
       also loads a driver shared with endpoints that got no cell.
     - medium
     - Open. The steps are at most 1.08 um from the first place, about
       1 ps at SS, and the stage's check after the round still stops on any
       hold miss or on a setup miss at an endpoint with a new cell.
     - hold ECO stage report; top sign-off
   * - L7
     - The plan did not say where a second step starts, whether keep-outs
       stay, or what the fourth attempt moves with three steps listed.
     - low
     - The plan now says so: steps count from where the cell stands (0.54,
       -0.54 and 1.08 um from its first place), keep-outs stay for the round,
       and the fourth attempt is the third step's route.
     - plan text
