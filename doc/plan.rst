Kericho-WDU plan
================

Kericho-WDU is the compressed-weight GEMV front end of an LLM inference
accelerator. It takes INT8 weight tiles that are stored compressed, decodes them
as it multiplies them with INT8 activation vectors, and returns one BF16 result
for every matrix row. A die carries sixteen front ends. Each front end is built
from eight copies of one hardened decode slice (`wdu_slice`) and the top logic
around them (`kericho_wdu`), on ASAP7 at 1.0 GHz. We plan for about 222,000
placed cells (8 x 26,000 in slices and 14,000 in the top) and 48 SRAM macros.

What is seen at the ports and registers is specified in the interface
specification. This document explains how the block is built, derives its sizes
and budgets, and is the reference for floorplan and clocking.

Operation
---------

A front-end tile is 64 rows by 1024 columns. Slice `s` holds columns `128*s` to
`128*s + 127` and the matching 128 activations. For each row every slice
computes a 128-term dot product, and the partial sums are added along a chain
through all eight slices. The top scales each finished INT32 row sum by its BF16
row scale and packs eight results into a 128-bit result beat.

Weights are cut into groups of eight. A group is a 12-bit header (base and
width) and eight residuals of `width` bits, packed back to back. For example a
group with base 0x10 and width 2 whose residuals are 0, 1, 2, 3, 0, 1, 2, 3
takes 16 payload bits and decodes to 16, 17, 18, 19, 16, 17, 18, 19. At width 8
everywhere a slice tile is 65,536 payload bits, which exactly fills a bank's two
256x128 payload SRAMs. Headers sit four to a 64-bit word, so 1024 headers fill
the 256x64 header SRAM of a bank.

`LANES` is the number of groups a slice decodes per cycle. With two lanes a
slice delivers 16 weights a cycle, a row takes 8 cycles and a pass over the tile
512 cycles, and the eight slices perform 128 MACs a cycle. A tile stays resident
for a batch of B passes (1 to 16), each with a new activation vector. Each slice
has two banks, so the next tile is written into one bank while the other is
decoded.

The worst refill, at width 8, is 128 payload beats per slice and 256 header
beats shared by all slices, 1,280 distribution beats in all, plus 16 activation
beats per pass. At batch four with two lanes the decode lasts 2,048 cycles, so
a refill at the full ingress rate takes about 63% of it when payload beats
alternate between slices. A producer that sends slice by slice gets one payload
beat every two cycles, and the refill (about 2,300 cycles) no longer hides: the
front end then averages about 114 MACs a cycle at width 8.

Slice pipeline
--------------

The slice has these units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - chain interface
     - hop input and output registers, beat selection, bank writes
   * - payload and header SRAMs
     - two banks, each two 256x128 payload macros and one 256x64 header macro
   * - header unit
     - reads header words ahead of decode, splits them into groups, checks widths
   * - bit pointer and alignment buffer
     - 512-bit window over two payload lines, next-line prefetch
   * - funnel and extractors
     - one 64-bit window per lane at the pointer, eight extractors per lane, base add
   * - activation store
     - 128 active activations and a shadow set that loads during a pass
   * - dot-product unit
     - 8 x `LANES` multipliers, adder tree, row accumulator, chain adder

The bit pointer is the recurrence that has to close in one cycle. The headers
are read well ahead of the payload, so the lengths of both groups of a cycle and
their sum are registered a stage before the pointer. The loop then holds only
`pointer + length0 + length1`, an 8-bit add whose carry advances the alignment
buffer by one line. The funnel is cut into a coarse and a fine shift, and every
lane's extractors take a registered 64-bit window. The header unit also knows
the cumulative bit count of the pass ahead of decode, so the payload reader
fetches exactly the lines the pass needs and never reads past the end of the
stream. This is what lets two passes on the same single-port bank run back to
back.

A header width of 9 to 15 decodes as width 8, so the group still takes 64 bits
and the windows and prefetch stay within their sizes. The payload is one
stream, so every later group of the pass is suspect. The slice's error flag
stays set from the bad group to the end of the pass and travels with every later
row sum, and the top returns such rows as the BF16 value 0x7FC1 and counts them.

The dot product spans three stages: multipliers, adder tree and the row
accumulator. The chain adder then adds the incoming partial sum and registers
the result into the hop output.

Chain and control
-----------------

All traffic between the top and the slices travels along one U-shaped chain:
top, slice 0, 1, 2, 3 along the bottom row to the east, then 4, 5, 6, 7 along the
top row back to the west, and into the top again. A hop from an output register
in one slice to an input register in the next takes exactly one cycle, and each
slice adds one cycle between its input and output registers. Slice `k`
therefore sees every beat two cycles after slice `k - 1`.

A hop carries a distribution beat (512 data bits, valid, kind, slice count,
bank and line address), a partial sum (32 bits, valid and error flag) and the
core reset, 562 signals in all. A slice takes a payload or activation beat whose
count is zero and passes the rest on with the count reduced by one, so no slice
needs a strap for its position. Header beats carry one word for every slice:
each slice takes the low 64 bits and passes the beat on rotated by 64 bits.

Because decode never stalls, every ordering the sequencer keeps is a fixed count
of cycles after a pass command reaches slice 0, and the two-cycle step of the
chain carries it to every slice:

- A bank is refilled only after slice 0 has made its last read of it, which is
  `BANK_FREE_CYCLE` cycles after the last pass command on that bank reached
  slice 0. No SRAM is written while it can still be read.
- A slice copies its shadow activations into the active set when the first
  weights of a pass reach its multipliers (`ACT_COPY_CYCLE`). The top sends the
  next vector only after that cycle has passed in slice 0.
- The result unit releases a bank's scales after it has scaled row 63 of that
  bank's last pass. Scale beats for that bank wait until then.
- A pass takes 8 result credits when it starts, and one returns for each beat
  that leaves the result port. A pass starts only when its bank is committed,
  the next vector is in every slice and 8 credits are free.

A tile is complete when the host sends its commit beat, which carries the bank
and the batch count. Only the commit marks a bank full, so neither a short
payload (a tile at low width sends fewer payload beats) nor the order of
header, payload and scale beats can start a pass early.

The chain never stalls. Back-pressure stops at the ingress ports.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Reaches
   * - `core_clk`
     - `core_clk`
     - 1.0 ns in `func`, 10 ns in `shift`
     - top logic and all slices
   * - `ring_clk`
     - `ring_clk`
     - 10 ns in both modes
     - register ring only

The clocks are asynchronous. The only crossings are the ring's register
accesses into the core domain, a four-phase request and acknowledge handshake
with held data in each direction, and the core reset state that the ring reads.
Each is bounded by `set_max_delay` of one core period.

Each domain has its own active-low reset, asserted asynchronously and released
through a synchronizer in the top. The synchronizer output then passes two
plain flip-flops, so that assertion is also synchronous and every flip-flop of
the domain sees the reset on the same edge. Inside the core domain the reset is
synchronous and travels down the chain with the other hop signals, because
ASAP7 scan flip-flops have no asynchronous reset. Slice 7 therefore enters and
leaves reset 15 cycles after slice 0. The top stretches a core reset to at least
32 cycles and keeps its ingress ports, sequencer and result unit in reset until
the reset bit comes back from slice 7, so no stale row sum is taken and no port
opens while a slice is still in reset.

Two modes are signed off. `func` is mission mode, with `scan_en` and
`test_mode` held at 0. `shift` is scan shift at 100 MHz on both clocks, with
`test_mode` held at 1 and `scan_en` timed as an input on the shift clock, so
that its own change between shift and capture is timed. The top takes
`scan_en` from 0 to 0.3 ns after its mean edge. It also reaches the ring domain's
scan flip-flops, and those paths are crossings bounded by one core period.
That bound counts from the clock's source edge, while the enable's budget
counts from the mean register edge (about 0.55 ns at SS), so the enable has
about 0.1 ns from the port to the ring flip-flops' scan-enable pins, their
setup included. The balanced tree took about 0.97 ns to them at SS when
routed, so the ring flip-flops get a branch of their own: one buffer for each
group of at most 12 pins within 12 um, each driven straight from the port
buffer, since the ring flip-flops lie beside the port. A first branch with a
root buffer and groups of 24 pins met by 5.2 ps and then missed by 2.5 ps
when the routes changed. Each slice takes
`scan_en` from 0.1 to 2 ns after its own mean edge. The maximum covers the
top's budget and its tree across the die (about 0.9 ns to the farthest slice
at SS on placement estimates), and the minimum leaves out the top's port
buffer and tree (about 0.2 ns at FF). The layout flows leave
`scan_en` free in their mission-mode constraints, with the same minimum,
so that hold repair also sees the scan paths. The slice's flow gives the enable the whole cycle for setup,
and the top's flow takes its setup out of mission mode, because its tree
takes about 0.9 ns to the farthest slices. Every
flip-flop is a scan flip-flop except the reset synchronizers, whose
asynchronous reset has no scan twin in ASAP7 and which `test_mode` bypasses.
Clock gates carry their test enable. Each slice has four chains on `core_clk`
with lockup latches at its scan outputs. The top links core chain `c` (0 to 3)
through all slices in chain order and then through its own core flip-flops,
so scan hops follow the data hops, and chain 4 holds the top's `ring_clk`
flip-flops.

Floorplan
---------

The die is a rectangle of about 2.2 to 1. Slices 0 to 3 form the bottom row
from west to east in orientation N, and slices 4 to 7 form the top row from east
to west in orientation S (rotated 180 degrees). The top logic is a column along
the west edge.

Slice outline
~~~~~~~~~~~~~

Utilization is counted as the sign-off counts it, standard cells, taps and
macros over the core area, and the slice starts at 52%. The six macros take
4 x 16.72 x 84 + 2 x 16.72 x 42 = 7,022 um2. The first synthesis gave
3,657 um2 of cells with two lanes. Scan flip-flops add about 420 um2, the
tie cells of the unstitched scan inputs about 250 um2 (since gone: the chains
are stitched before placement ends) and the taps about 105 um2, about
4,440 um2 in all. The core is then (4,440 + 7,022) / 0.52 = 22,040 um2,
or 148.5 um square, which we round up to 149.04 um (69 rows of 2.16 um). With
a 2.16 um margin on each side the slice outline is 153.36 um square.

In slice coordinates the SRAMs stand along the south edge, each with a 2 um
halo. Every macro has all of its pins on one long edge, on M4 at a 0.288 um
pitch (267 pins on a 256x128, 139 on a 256x64). The payload pair of each bank
faces each other across a pin channel (one macro mirrored), so a payload
channel carries 534 nets north. The vertical routing layers inside the slice
are M3 (36 nm pitch) and M5 (48 nm), 1/0.036 + 1/0.048 = 48.6 tracks per
micron. With 65% of them usable next to the macros' obstructions, 534 nets
need 16.9 um, which we round to 17.28 um on the 0.432 um placement grid. The
two header macros are stacked (bank 0 below bank 1) with their own channel of
278 nets, 9.07 um. The upper header stands 0.288 um (six M4 tracks) above the
lower one, because its lowest pin lies 48 nm above its edge, and when the two
abutted the router's access to that pin broke M4 spacing to the lower macro. M4 and M2 do not limit the channels, because the macro pins
are six M4 tracks apart. From west to east the macro row holds the bank 0
payload pair, the header channel and stack, a 21.7 um gap, and the bank 1
payload pair against the east edge. The row is 86 um tall with halos, and the
logic band above it 63 um. The channels and the gap carry soft placement
blockages, so only buffers are placed in them. Logic placed in the gap faces
no SRAM pins, so its wires ran sideways over the SRAMs and overflowed M2.

`chain_in_*` pins are on the west edge and `chain_out_*` pins on the east edge,
in the same order at the same heights, in the logic band. The 566 pins of a
side (562 hop signals and four scan pins) are on M4 at 0.096 um, every second
track, and take 54.3 um of edge, centred in the band (y = 92.5 to 146.8 um).
From the south they run data, address, bank, count, kind, valid, reset and the
row sum, so input and output of the same bit sit at the same height. The hop
registers are placed in columns within 8 um of their pins, so each side of a
hop spends its budget on the wire inside the slice and not on a register
pulled towards the logic. `core_clk` is at the middle of the north edge on M5,
with `scan_en` and `test_mode` beside it.

Die outline
~~~~~~~~~~~

With the top row rotated, every slice clock pin sits on the central horizontal
channel, the SRAMs of the top row lie along the north edge of the die, and both
chain ends of slices 0 and 7 face the top column. A hop within a row is a
straight M4 run across a 10 um channel, under the 12 um limit. The turn from
slice 3 to slice 4 nests, because the rotation puts the pin nearest slice 3's
north edge nearest slice 4's south edge. Its 562 nets each need their own
vertical track, so the die keeps a 20 um margin east of slices 3 and 4, and the
turn climbs there and over the two slices on M6 and M7, up to about 150 um.

The die width is the top column (30 um), four slices, three channels and the
east margin: 30 + 4 x 153.36 + 3 x 10.03 + 20.04 = 693.58 um. Its height is two
slices, the central channel and an empty margin at the bottom and top, which
keeps the edge rails' vias. The bottom row of slices starts at 0.288 um, the
first M4 track position above one row, and the top margin is 0.504 um, since
the core holds whole rows: 0.288 + 2 x 153.36 + 10.008 + 0.504 = 317.52 um.
That is 2.18 to 1. The channels are a few nanometres over 10 um because each slice
origin is moved onto the tracks of its hop and clock pins. The top logic's
21,992 cells take 39.5% of the column after placement.

At RTL freeze the outline is as follows. The slice is 153.36 um square
(23,519 um2) with a 149.04 um square core, at 53.7% utilization after routing
(4,795 um2 of cells and 7,022 um2 of SRAMs, as the sign-off counts it in the
third pass). The
die is 693.58 x 317.52 um, or 220,227 um2 (0.220 mm2): the 30 um top column
on the west, the two rows of four slices with 10.03 um channels between them
and a 10.01 um channel between the rows, and the 20.04 um east margin.

Weight, activation and result pins spread over the west edge on M4 and M6,
with the weight pins beside slice 0's chain entry, the result pins beside
slice 7's chain exit near the middle, and the activation pins above them. The
ring, test and reset pins sit on the south edge under the top column, and
`core_clk` at the southwest corner. Top cells stay inside the column, and the
channels hold only clock and repair buffers. Each top port has a BUFx4
buffer beside its pin, which drives the wire into the column; a wire longer
than 120 um gets a buffer along it at global routing, since the estimates
there read the longest activation wires 40% below their extracted slew. The
same repair aims a fifth below the slew limit (0.256 ns), with both corners
loaded, and leaves the nets on slice pins to the hop budgets. In the slice's
setup repair at global routing, the nets of the hop output registers are held
from buffering (resizing stays free), because each also feeds the scan input
of the next register and the repair strung chains of up to 38 buffers on that
side. Slices route on M1 to M5. The top routes signals up to M7. Its clock nets that drive no
register route on M5 to M7, since on M6 and M7 alone their via stacks
overflowed M5 in the column.

Clock tree
----------

The top clock is a scripted H-tree. The trunk runs from the corner pin up the
top column to the central channel, then east to the middle of the slice array.
From there it splits twice along the channel and once across it, to one tap
buffer beside each slice's clock pin. The path lengths from the middle are
equal by construction, and the tap buffers are trimmed until the eight arrivals
lie within 20 ps at SS. A ninth tap at the column-0 split drives the top
logic's own tree, so that the top's chain-end registers share almost all of
their clock path with slices 0 and 7. The horizontal levels run on M6 and the
vertical trunk in the column on M7, all at five times the minimum width (0.16
um on M6 and M7). The global router keeps the trunk on M5 whenever M5 is in
the clock layer range, so its M5 guide is moved to M7 (with M5 and M6 guides at
both ends for the via stacks) before detailed routing. The hops across the
channel from each column split to its two taps (about 2.7 um each way) get
the same treatment and run on M7, with M6 end guides as wide as the M7 guide
so that the via stack can step aside where an M7 supply strap lies over the
split (column 3). Only the taps' nets to the slices' M5 clock pins stay on
M5.

The top logic's tree stays inside the 30 um column, where the tree builder's
clusters stretch along it. A leaf net whose registers span more than 90 um is
cut at the widest gap between its registers along its longer side, and each
part again until every part spans at most 90 um. Only nets driven by the
tree builder's leaf buffers are cut, never a net driven by a clock gate. The
leaf buffer keeps one part (the first that the cuts give) and moves to the
mean of its registers, and every other part gets a copy of the leaf buffer at
the mean of its own, driven from the leaf buffer's input net. All parts
then stand at the depth of the other leaves below the same clock gate, and
the far registers keep their clock slew under the limit.

Every clock gate at both levels is the kit's SLVT ICGx4. The tree builder
delays the ungated registers to match the gated branches, so the gate's own
delay sets the insertion of the whole tree.

The tree builder splits the top's 30 clock gates into two branches by
position alone. The result FIFO has a gate for each row and each entry, and
a row loads its entries through a single inverter, so a row and its entries
must share as much of their clock path as they can. In the eighth pass six
of the 22 FIFO gates hung from the branch that also serves the weight and
scale gates 150 um away, whose long net came out about 20 ps later against
the other branch when routed than its estimate, and entry 14 was clocked
84 ps after row 2 at FF. Every FIFO gate is therefore moved to the nearest
leaf buffer of the branch that drives most of them, and after the branch
balancing any FIFO gate more than 7 ps below the group's latest mean gets an
SLVT delay buffer of about 16 ps at SS. What hold is left after routing is
fixed on the routed top by a hold ECO stage, which chooses delay cells on
the extraction of each corner and routes only the changed nets again. It
routes them in a scratch session in which every other net is held as
special wiring, because a plain detailed route after the edit reworks the
whole die (more than 57 minutes for two nets on the ninth pass), and a check
then compares the wiring of every other net with the routed database. The
port budgets count from the register nearest the mean clock arrival, and a
new extraction can pick another one, which moved hold on an activation input
by 5.6 ps and setup on the `res_out_ready` paths by 0.7 ps in the twelfth
pass. So the stage runs a second round for the hold misses that its check
finds after the first, and it leaves setup misses at endpoints without a
new cell to the final stage's threshold-voltage repair, since no new cell
lies on their paths. The scratch router keeps no corner spacing to the
corners of the held special wiring, which left two corner-spacing markers in
the first release run; its own report showed none. The detailed router's
checker sees them when the database is read afresh with every net regular,
but it also reports false markers where its own tiles cut unchanged wires
(130 in the box round the first release run's changed nets). So after each
routing the stage checks the same box round the changed nets' guides on the
database before the round and on the one after it, each in a session of its
own, and counts only the markers that the check before did not report: on
the first release run's top it found exactly the two markers that sign-off
reported. Each new marker is then treated at its cause. A new cell that the
marker names, or that lies within 1 um of it on one of its nets, moves by a
step from where it stands (0.54, -1.08 and then 1.62 um, so 0.54, -0.54 and
1.08 um from its first place), legalised with every other cell locked. A
marker away from the new cells gets a keep-out 60 nm round it on its layer,
a routing obstruction that exists only while the scratch router runs and
stays for the rest of the round. Where that keep-out would cover a pin of
the round's nets, every new cell on the marker's nets moves instead. The
round's nets are then routed again, up to four attempts. If markers are left
after that, the stage routes the whole top again in place, from every wire
as it is and with every net regular, which takes most of an hour.

Each slice builds its own tree below its tap. The SRAM clock pins take the
clock ahead of the registers, because the macros need 50 ps of hold at every
corner. The lead is set at FF, at least 35 ps there (about 60 ps at SS), and one
hold buffer for each SRAM input is budgeted as well. The hop registers stay on
the balanced tree, because sign-off holds the port registers within 50 ps of
their mean arrival and the hierarchy within 100 ps of skew. Hop hold is paid by a
minimum delay of 30 ps from each slice input pin to its register at FF. Each
slice port has a port buffer of the BUFx4 footprint, and timing repair keeps
it.

The window that this leaves at a hop input is narrow. The budgets count from
a reference register, so 5% OCV applies in full to both clock paths (about
15 ps at FF and 23 ps at SS), and the capture register must then see between
about 51 ps at FF and 204 ps at SS from the pin, while a delay cell is two
to three times slower at SS than at FF. Each capture register's own clock
offset shifts both ends of its window. The delay cells on the hop inputs are
therefore chosen after routing. The slice is extracted and each corner is
timed in a session of its own, as sign-off does. The hold cell and port
buffer of each input then take the pair of masters of their own width
(BUFx4 or HB4xp67 in any of the three thresholds, and likewise for the other
widths) whose hold and setup slacks at SS, TT and FF together leave the most
margin. BUFx4 and HB4xp67 differ in their pins, so the slice is routed again
from its global routes, and a second round corrects what the new routes
moved. That round prefers threshold swaps, which keep the pins, and routes
the nets of any other swap again on their own. A port buffer that becomes an
HB4xp67 counts as a hold buffer.

Between the first round and the routing, the rest of the slice is repaired on
the same extraction: slew and capacitance (10% margin), setup (3 ps) and hold
(2 ps), while the hop inputs' nets and cells are held. Each scan input's hold
cell moves from its pin to its register first and is held too, so that the
scan hop from a lockup latch, which launches half a cycle late, is not slowed
by a delay cell driving the long wire. In mission mode sign-off holds the
enable low, which blocks the scan inputs. The flow, which leaves the enable
free, gives them 600 ps after the mean edge, and the scan outputs, which
leave the latch after it opens at 500 ps, 250 ps of output budget. In shift
mode the lockup latch of the slice before opens at
the falling edge (5 ns) and reached the next slice 173 ps later at SS, so
with the 3-to-4 turn's 120 ps of wire and 60 ps of skew a slice takes its
scan inputs up to 5.5 ns after its mean edge and must drive its scan outputs
by 5.32 ns. Slice 0 takes its scan inputs from the top's ports, so the
minimum stays 0 and the scan inputs keep their hold cells.

After the hop stage a slew ECO (`flow/wdu_slice/slew_eco.tcl`) extracts the
routed slice and times each corner in a session of its own. A few long nets
come out of detailed routing longer than their global routes, where they go
round the congested east column on M2 and M3: on the tenth pass two nets of
about 105 um reached 0.352 ns at SS against the 0.32 ns limit, though the
repair at global routing aims a fifth below it. Every net with a pin within
10% of the limit gets repeaters from the resizer, at most 50 um apart, with
every other net held from buffering; only new and resized cells are
legalised, and the slice is routed again in detail with every other wire in
place as the router leaves it. The stage stops if a pin is still over the
limit or the router leaves a marker.

The scan enable of a slice reaches 5,758 pins. Its buffer tree is built by
location right after global placement, before any repair. Recursive bisection
splits the pins into groups of at most 24 within 24 um, each driven by a
BUFx6f at its centre, then groups of at most 8 buffers within 60 um
(BUFx12f) and within 120 um (BUFx16f), up to one buffer at the port: 293
buffers in four levels. The group sizes bound the load and the wire of every
net, so the enable's slew is set by the tree (97 ps at SS on the placement
estimate) and not by a repair after routing, whose extracted slew had gone
over the 0.32 ns limit. The top builds its tree the same way over its own
scan flip-flops and the eight slice pins, with the last buffer beside the
port buffer. The slice pins stand 163 um apart, so the upper nets of that
tree span the die, and the repair at placement puts repeaters on them.

.. list-table::
   :header-rows: 1

   * - Insertion delay at SS
     - Budget
   * - corner pin to the slice taps (H-tree)
     - 300 ps
   * - slice tap to a register
     - 200 ps
   * - total, against the 600 ps limit
     - 500 ps
   * - ninth tap to a top register
     - the slices' mean insertion less 5 ps

Port timing
~~~~~~~~~~~

Port delays count from the mean clock arrival at the block's own port
registers, and sign-off holds those registers within 50 ps of that mean. With 500 ps of
insertion a budget measured from the clock pin would not be met: results would
have to be valid at 1000 - 400 - 30 = 570 ps after the pin edge, which leaves
70 ps after a 500 ps clock path. The integration notes therefore state that the
neighbouring blocks' registers must see the same clock latency as our port
registers, at every corner, and the hand-off SDC gives that latency, measured
after the clock tree, as the clock latency of the neighbours. Flat timing checks
every external port with it.

Power
-----

Each slice has M1 and M2 followpin rails and M5 straps, and its supply pins are
those M5 straps. The top adds M6 and M7 straps over the slices and the main mesh
on M8 and M9, which the package feeds through bumps on a 50 um grid for each
rail. The 3% static IR budget is shared: 1% (7 mV at 0.7 V) inside a slice from
its pins, and 2% (14 mV) in the top from the bumps to the slice pins.

For the IR analysis all six SRAMs of a slice count as active, because one bank
is read while the other is written: 4 x 3.0 + 2 x 1.8 = 15.6 mW per slice,
125 mW for eight. The top's IR run draws each slice's full power (its logic under
the sustained workload plus its SRAMs) at that slice's M5 supply pins, and a
slice without a power figure fails the run. The bumps are modelled as sources:
each is a 16 um pad on its rail's 50 um grid, with feed points every 1.6 um
along every M9 strap of its rail beneath the pad (two or three straps, since
the 50 um grid does not fall on whole strap pitches).

The M8 and M9 straps are 2.0 um wide (the kit's widest) every 6.4 um for each
rail, 1.2 um apart. A mesh of 1.6 um straps every 25 um, fed at one point a
bump, dropped 7.59% on the routed top of the first pass. With the denser mesh
and the pads together the same layout dropped 1.86% (`runs/top_grid.rst`).
The two changes were made at once and their shares were not measured apart.

Budgets
-------

At SS a register-to-register stage has about 1000 - 30 (uncertainty) - 50 (OCV)
- 80 (clock-to-output and setup) = 840 ps. We plan every stage at 700 ps or
less after synthesis, so wires and scan flip-flops fit. The SRAM read (218 ps,
plus 10% because the macro has a typical view only) goes straight into a
register.

.. list-table::
   :header-rows: 1

   * - Hop path
     - Setup at SS
     - Hold at FF
   * - output register to slice pin
     - 250 ps
     -
   * - wire across a channel, or the 3-to-4 turn of up to 150 um
     - 120 ps
     -
   * - slice pin to input register
     - 250 ps
     - at least 30 ps
   * - clock skew between neighbours, with OCV on the unshared path
     - 60 ps
     - 45 ps

The slice constraints take the worst of all eight placements, so one SDC and
one abstract serve every copy. In the slice SDC an input arrives 1000 - 30 - 250
= 720 ps after the mean edge, and an output must be valid 720 ps before the next
one. The two sides leave 470 ps, of which the wire and the skew between
neighbours take 180, and the other 290 ps are margin for the flat assembly. The
mean edge is the arrival at the reference register nearest the mean, taken at
each corner.

Each side gets 250 ps because 150 ps did not hold both ends. A side is the
offset of its port register from the mean (up to 50 ps), its path and 5% of
the insertion. On the first slice clock tree an output path took 128 ps at SS
from the clock pin of its register (63 ps of it clock-to-output), which with
the offset and 11 ps of OCV came to 189 ps. An input needs about 50 ps at FF to
meet hold, about 95 ps at SS with the kit's hold cells, on top of a 25 ps setup
time.

For hold, an output must change no earlier than 25 ps after the mean edge
(output minimum delay -15 ps with the 10 ps uncertainty), and an input register
must see its data no earlier than 30 ps plus its hold time after the input
changes, counted from its own mean edge (input minimum delay -20 ps). Between
them lie the 45 ps of neighbour skew at FF.

Hold buffers must stay under 8% of the cell area, with about 2% planned for the
SRAM inputs, and SLVT cells at or under 28% of the cells. The locked cell counts
are twice the estimates (52,000 per slice and 28,000 for the top) and synthesis
may reach 1.5 times them. `LANES` is chosen to come nearest the estimates, not
the ceiling. The project's own scripts measure utilization, channels, tap
arrivals, insertion delay, skew across the hierarchy, hold-buffer area and the
SLVT share on the flat assembly, since `signoff` sees one level at a time.
