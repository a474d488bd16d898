Kericho-WDU interface
=====================

Kericho-WDU multiplies a compressed INT8 weight tile of 64 rows by 1024 columns
with INT8 activation vectors and returns one BF16 result for every row of every
pass. The host writes a tile and its row scales through the weight port, sends
one activation vector per pass through the activation port, and reads results
from the result port. A register ring on its own clock gives control, status
and counters. This document is what the testbench is written from: every port,
beat format, register and ordering rule that can be seen from outside is here.

Bit 0 is the least significant bit everywhere. "Cycle" means a `core_clk` cycle
unless a ring cycle is named. A transfer happens on a rising clock edge at which
both valid and ready are 1. A valid, once raised, is held with its data until
the transfer, and ready may depend on nothing that the other side drives in the
same cycle.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - `core_clk`
     - in
     - 1
     -
     - core clock, 1.0 GHz in mission mode
   * - `rst_n`
     - in
     - 1
     - async
     - core domain reset, active low
   * - `ring_clk`
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to `core_clk`
   * - `ring_rst_n`
     - in
     - 1
     - async
     - ring domain reset, active low
   * - `wgt_in_valid`
     - in
     - 1
     - core
     - weight beat offered
   * - `wgt_in_ready`
     - out
     - 1
     - core
     - weight beat taken
   * - `wgt_in_data`
     - in
     - 512
     - core
     - beat contents, by kind
   * - `wgt_in_kind`
     - in
     - 2
     - core
     - 0 payload, 1 header, 2 scale, 3 commit
   * - `wgt_in_slice`
     - in
     - 3
     - core
     - target slice of a payload beat
   * - `wgt_in_addr`
     - in
     - 8
     - core
     - line pair, header word or scale half
   * - `wgt_in_bank`
     - in
     - 1
     - core
     - bank that the beat writes or commits
   * - `act_in_valid`
     - in
     - 1
     - core
     - activation beat offered
   * - `act_in_ready`
     - out
     - 1
     - core
     - activation beat taken
   * - `act_in_data`
     - in
     - 256
     - core
     - 32 INT8 activations
   * - `act_in_last`
     - in
     - 1
     - core
     - set on the 32nd beat of a vector
   * - `res_out_valid`
     - out
     - 1
     - core
     - result beat offered
   * - `res_out_ready`
     - in
     - 1
     - core
     - result beat taken
   * - `res_out_data`
     - out
     - 128
     - core
     - eight BF16 results
   * - `ring_in_valid`
     - in
     - 1
     - ring
     - ring message offered
   * - `ring_in_ready`
     - out
     - 1
     - ring
     - ring message taken
   * - `ring_in_data`
     - in
     - 48
     - ring
     - ring message
   * - `ring_out_valid`
     - out
     - 1
     - ring
     - ring message offered to the next front end
   * - `ring_out_ready`
     - in
     - 1
     - ring
     - ring message taken by the next front end
   * - `ring_out_data`
     - out
     - 48
     - ring
     - ring message
   * - `scan_en`
     - in
     - 1
     - both
     - scan shift enable, 0 in mission mode
   * - `test_mode`
     - in
     - 1
     - both
     - scan test mode, 0 in mission mode
   * - `scan_in`
     - in
     - 5
     - both
     - chains 0 to 3 on `core_clk`, chain 4 on `ring_clk`
   * - `scan_out`
     - out
     - 5
     - both
     - chain outputs, 0 until scan insertion

In mission mode `scan_en`, `test_mode` and `scan_in` are held at 0.
`core_clk` may run at any rate up to 1.0 GHz, and `ring_clk` may pause between
ring messages.

Compressed tile format
----------------------

A front-end tile has 64 rows and 1024 columns. Slice `s` holds columns
`128*s` to `128*s + 127`, which are its own columns 0 to 127. Within a slice the
tile is cut into 1024 groups of eight weights in row order: group `g` holds row
`g / 16` and slice columns `8*(g % 16)` to `8*(g % 16) + 7`.

Each group has a 12-bit header with the base in bits 7:0 and the width `w` in
bits 11:8, and eight residuals of `w` bits each. Weight `i` of the group is
`(base + residual_i) mod 256`, read as a two's complement INT8. A width of 0
gives eight copies of the base. A width of 9 to 15 is a format error. Such a
group is decoded as width 8, so it takes 64 bits of payload, and the row that
holds it and every later row of the slice in that pass are flagged (see
Results).

The payload of a slice tile is one bit stream. Group `g` starts at stream bit
`O_g = 8 * (w_0 + ... + w_(g-1))` (illegal widths counted as 8), and residual
`i` occupies stream bits `O_g + i*w` to `O_g + i*w + w - 1`, least significant
bit first. Stream bit `n` is bit `n % 256` of payload line `n / 256`. A slice
bank has 256 lines of 256 bits, enough for width 8 everywhere; lines past the
end of the stream are never read and may hold anything.

Headers are stored four to a 64-bit header word. The header of group `g` sits in
word `g / 4`, in bits `16*(g % 4) + 11` to `16*(g % 4)`. Bits 15 to 12 of each
16-bit slot are ignored.

Weight port
-----------

The weight port carries four kinds of beat. All of them name a bank
(`wgt_in_bank`). Each slice has two banks, so one bank can be refilled while the
other is decoded.

.. list-table::
   :header-rows: 1

   * - Kind
     - `wgt_in_addr`
     - `wgt_in_slice`
     - `wgt_in_data`
   * - payload (0)
     - bits 6:0 give the line pair `a`; bit 7 is ignored
     - target slice
     - bits 255:0 are line `2a`, bits 511:256 line `2a + 1`
   * - header (1)
     - header word `w`, 0 to 255
     - ignored
     - bits `64*s + 63` to `64*s` are word `w` of slice `s`
   * - scale (2)
     - bit 0 gives the half `h`; bits 7:1 are ignored
     - ignored
     - bits `16*j + 15` to `16*j` are the BF16 scale of row `32*h + j`
   * - commit (3)
     - ignored
     - ignored
     - bits 3:0 are `B - 1`, the batch count of the tile; the rest is ignored

A tile is written as 128 payload beats per slice (fewer where the stream is
shorter), 256 header beats and 2 scale beats, in any order, followed by one
commit beat. Only the commit beat marks the bank full and gives its batch count
`B` (1 to 16). A pass over an uncommitted bank never starts, and beats written
after the commit belong to the next tile of that bank. Between core resets a
bank keeps what was last written to each line pair, header word and scale half,
so a later beat to the same place replaces an earlier one, and a commit with
nothing rewritten runs the same tile again.

A bank is in one of four states, which `BANK_STATE` shows:

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - free
     - takes payload, header and commit beats
   * - 1
     - full
     - committed, waiting for its first pass
   * - 2
     - active
     - passes running
   * - 3
     - draining
     - last pass command sent, slices may still read the bank

A bank returns from draining to free `BANK_FREE_CYCLE` cycles after its last
pass command reached slice 0 (see Slice chain interface). The scale set of a
bank is released separately, once the result unit has scaled row 63 of the
bank's last pass.

The weight port has a two-beat ingress buffer, and `wgt_in_ready` is 1 while the
buffer has room. The beat at the head of the buffer leaves for the chain when
its rule below allows, and beats leave in the order they were taken.

- A payload, header or commit beat waits until its bank is free. A commit
  beat leaves the buffer, and makes its bank full, in the first cycle that it
  is at the head with its bank free.
- A scale beat waits until its bank is free and the bank's scale set has been
  released.
- A payload beat waits one cycle if the previous beat that the top put on the
  chain was a payload beat for the same slice, because a slice writes the two
  lines of a payload beat over two cycles. Consecutive payload beats should
  therefore go to different slices. A producer that sends a tile slice by slice
  gets half the payload rate (one beat every two cycles), and at width 8 the
  refill then no longer hides behind four passes of decode.
- In any cycle the chain carries one beat. A pass command that is due goes
  first, then an activation beat, then a weight beat. The order between
  weight and activation beats is otherwise free and does not change any result.

Because beats leave in order, a beat that waits holds back every later beat of
the port. A producer that wants the refill to hide behind decode sends the next
tile to the bank that is not being decoded.

Activation port
---------------

A vector is 1024 INT8 activations in 32 beats. Beat `k` of a vector carries
activations `32*k` to `32*k + 31`, activation `32*k + j` in bits `8*j + 7` to
`8*j`. `act_in_last` is 1 on beat 31 and 0 on the others. The port counts beats
itself, and after a core reset the next beat taken is beat 0 of a vector. A beat
whose `act_in_last` does not match its position sets the framing error bit of
`STATUS`, and the vector still ends after 32 beats.

The top packs two beats into one distribution beat, so each slice receives its
128 activations as two beats. The port has a two-beat ingress buffer with
`act_in_ready` high while there is room. Each pass uses the next vector in
order. A slice holds the active vector and a shadow vector: the next vector may
be sent once the previous one has been copied from the shadow into the active
set of slice 0, which happens `ACT_COPY_CYCLE` cycles after the pass command
that uses it reaches slice 0. Until then the port takes at most the buffer's two
beats of the next vector.

Passes and tiles
----------------

A pass decodes the whole tile of one bank once and multiplies it with one
vector, giving 64 row results. The top starts a pass when all of these hold:

- a bank is full, or the active bank has passes left of its batch count,
- the next vector has been fully sent to the slices,
- at least 8 result credits are free,
- at least `PASS_CYCLES` cycles have passed since the previous pass command.

Passes of one tile run back to back with no idle cycle when vectors and credits
allow. Tiles run in commit order. With `LANES` = 2 a pass takes 512 cycles and
the front end performs 128 multiply-accumulates a cycle, so a tile at batch 4
takes 2,048 cycles and the next tile can be written in that time when its
payload beats alternate between slices.

Results
-------

Each pass gives 8 result beats in row order. Beat `b` holds rows `8*b` to
`8*b + 7`, row `8*b + j` in `res_out_data[16*j+15:16*j]`. Beats of all passes
leave in pass order. With `res_out_ready` at 1 the beats of a pass leave 64
cycles apart.

The row sum is the exact INT32 dot product of the row's 1024 weights with the
pass's activations. The result is the BF16 value nearest to row sum times row
scale, computed exactly and rounded once, to nearest with ties to even, with
these rules:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - row flagged by a format error
     - `0x7FC1`
   * - scale is NaN, or scale is infinite and the row sum is 0
     - `0x7FC0`
   * - scale is infinite and the row sum is not 0
     - infinity, sign of the product
   * - scale is 0 or subnormal (exponent field 0)
     - zero, sign of the product
   * - row sum is 0
     - zero with the scale's sign
   * - rounded magnitude at or above 2^128
     - infinity, sign of the product
   * - rounded magnitude below 2^-126
     - zero, sign of the product
   * - otherwise
     - the rounded product

The sign of the product is the sign of the row sum exclusive-or the sign of the
scale. As an example, a row sum of 3 with a scale of 0x3F00 (0.5) gives 1.5,
0x3FC0, and a row sum of 257 with a scale of 0x3F80 (1.0) gives 256, 0x4380,
because 257 lies halfway between 256 and 258 and 256 has the even mantissa.

A result FIFO of 16 beats feeds `res_out`. Every pass takes 8 result credits
when it starts, and one credit returns for each beat that leaves the port, so
the FIFO never overflows and `res_out_ready` may stay low for any time. While it
is low, passes stop starting once credits run out, and the ports then fill and
drop their ready. No result is lost or reordered.

Flagged rows are counted in `ERROR_ROWS` and set the format error bit of
`STATUS`. Passes after the one with the error decode normally.

Register ring
-------------

The front ends of a die sit on one daisy chain. A message enters at `ring_in`
and leaves at `ring_out`, one message at a time, in order. Each message has
these fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:44
     - hop
     - in a request, the number of front ends still to pass
   * - 43
     - response
     - 0 request, 1 response
   * - 42
     - write
     - 1 write, 0 read
   * - 41
     - error
     - in a response, the access failed; 0 in requests
   * - 40
     - reserved
     - carried unchanged
   * - 39:32
     - address
     - register address
   * - 31:0
     - data
     - write data, or read data in a response

A request with hop 0 is executed by this front end, which sends its response on
with response set, error and data filled in and the other fields unchanged. A
request with another hop is sent on with hop reduced by one, and a response is
sent on unchanged. A write's response carries data 0. `ring_in_ready` is 1 while
the stop can take a message.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Contents
   * - 0x00
     - `ID`
     - ring
     - RO
     - 0x4B570001
     - fixed identification value
   * - 0x01
     - `SCRATCH`
     - ring
     - RW
     - 0
     - 32 bits with no effect
   * - 0x02
     - `RING_STATUS`
     - ring
     - RO
     - see text
     - bit 0 is 1 while the core domain is in reset, as seen from the ring
   * - 0x10
     - `CONTROL`
     - core
     - RW
     - 0x1
     - bit 0 enables the counters; bits 31:1 read 0
   * - 0x11
     - `STATUS`
     - core
     - RC
     - 0
     - bit 0 format error, bit 1 activation framing error
   * - 0x12
     - `PASS_COUNT`
     - core
     - RO
     - 0
     - pass commands sent
   * - 0x13
     - `RESULT_COUNT`
     - core
     - RO
     - 0
     - result beats that left `res_out`
   * - 0x14
     - `ERROR_ROWS`
     - core
     - RO
     - 0
     - flagged rows that left `res_out`
   * - 0x15
     - `BANK_STATE`
     - core
     - RO
     - 0
     - bits 1:0 bank 0, bits 3:2 bank 1, codes as in Weight port

Bits that the table does not list read 0. The counters wrap at 2^32 and count
only while `CONTROL` bit 0 is 1. A read of `STATUS` returns its bits and clears
those it returned as 1; a bit set in the cycle of the read stays set. The
framing bit is set two cycles after the mismatching beat is taken, and the
format bit when a flagged row is scaled, before its result beat leaves
`res_out`. Bit 0 of `RING_STATUS` is set within 3 ring cycles after the core
ports close, and cleared within 3 ring cycles after they open. Where `core_clk`
is slower than `ring_clk`, it may clear up to one core cycle before they open.
A core access is answered with error if this bit is 1 while it waits.

A write to a register that is not RW, or any access to an address not listed,
changes nothing and is answered with error set and data 0. Core registers are
reached through a request and acknowledge handshake into the core domain. A
ring register's response is offered in the ring cycle after its request is
taken, and a core register's within 6 ring cycles plus 8 core cycles.

Resets
------

Each domain has its own reset. `rst_n` and `ring_rst_n` may be asserted at any
time, without a clock, and must stay low for at least 4 cycles of their own
clock with the clock running. A domain's ports close at the third rising edge
of its clock after its reset falls, or the fourth where the fall meets an edge.
Release is synchronized inside.

A core reset clears every core register, the bank states, both banks' commit,
the result FIFO, the credits, the activation store and every beat in flight on
the chain. Results and beats not yet transferred are lost; the SRAM contents
are kept but count as empty, so a tile must be written again. While the core
domain is in reset `wgt_in_ready`, `act_in_ready` and `res_out_valid` are 0. The
reset passes down the chain of slices, so the top keeps its ports closed until
every slice has left reset. The ports open within 64 cycles after `rst_n` rises,
and a transfer offered in the first cycle that ready is 1 is taken. The ring
domain keeps running. A ring access to a core register that is waiting when the
core reset arrives, or that starts while the core domain is in reset, is
answered with error set and data 0. A write answered without error before the
reset may have been cleared by it. `RING_STATUS` and the core registers are
defined once `rst_n` has been low for 4 cycles with `core_clk` running after
power-up. While `core_clk` is stopped a core register access waits, and the
ring behind it waits too.

A ring reset clears `SCRATCH` and the ring stop, including a message that was
being held or forwarded, which is lost. While the ring domain is in reset
`ring_in_ready` and `ring_out_valid` are 0, and the ring ports open within 8
ring cycles after `ring_rst_n` rises. The core domain keeps running and keeps
its registers. A core access that the ring reset cut off leaves the core
handshake idle again, and a write it carried has either been done once or not
at all. A read it carried has likewise been done once or not at all, so a
cut-off read of `STATUS` may have cleared the bits it read.

In both domains the synchronized reset goes through two more plain flip-flops
before any logic or port uses it, so that its assertion as well as its release
is synchronous to the domain's clock.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - weight and activation beats for the chain in one cycle
     - the activation beat goes first; the order is free and no result depends on it
   * - refill beat for a bank that is being decoded
     - waits at the head of the weight buffer until the bank is free
   * - scale beat for a bank whose last rows are still being scaled
     - waits until the scale set is released
   * - two payload beats for one slice back to back
     - the second waits one cycle
   * - a beat of the next vector before the previous vector was copied
     - waits in the activation buffer
   * - a pass that is due while 8 credits are not free
     - waits; decode of the running pass finishes normally
   * - ring access to a core register during a core reset
     - error response with data 0; the ring keeps moving
   * - ring reset during a core register access
     - the access is lost; the core handshake returns to idle
   * - a status bit set in the cycle that `STATUS` is read
     - the bit stays set for the next read

Slice chain interface
---------------------

All traffic between the top and the slices runs along one chain: top, slice 0,
1, ..., 7, and back into the top. Each slice registers every `chain_in_*` input
and every `chain_out_*` output, so a beat reaches slice `k` two cycles after
slice `k - 1`. A hop from one slice's output register to the next slice's input
register takes exactly one cycle.

.. list-table::
   :header-rows: 1

   * - Port (in and out)
     - Bits
     - Meaning
   * - `chain_in_rst`, `chain_out_rst`
     - 1
     - core reset, active high, travels with the beats
   * - `chain_in_valid`, `chain_out_valid`
     - 1
     - distribution beat present
   * - `chain_in_kind`, `chain_out_kind`
     - 2
     - 0 payload, 1 header, 2 activation, 3 command
   * - `chain_in_count`, `chain_out_count`
     - 3
     - slices still to pass before the target slice
   * - `chain_in_bank`, `chain_out_bank`
     - 1
     - bank written or decoded
   * - `chain_in_addr`, `chain_out_addr`
     - 8
     - line pair, header word or activation half
   * - `chain_in_data`, `chain_out_data`
     - 512
     - beat contents
   * - `chain_in_psum_valid`, `chain_out_psum_valid`
     - 1
     - row sum present
   * - `chain_in_psum_error`, `chain_out_psum_error`
     - 1
     - row flagged
   * - `chain_in_psum`, `chain_out_psum`
     - 32
     - partial row sum, two's complement

The slice also has `core_clk`, `scan_en`, `test_mode`, `scan_in[3:0]` and
`scan_out[3:0]`.

A slice handles a distribution beat by kind:

- Payload and activation beats with count 0 are taken and not passed on
  (`chain_out_valid` is 0 in their slot). With another count they are passed
  on with the count reduced by one.
- A payload beat writes lines `2a` and `2a + 1` (`a` from addr bits 6:0) of the
  bank's payload SRAMs over two cycles.
- An activation beat writes half `addr[0]` of the shadow vector: slice
  activation `64*h + j` is in data bits `8*j + 7` to `8*j`.
- A header beat writes data bits 63:0 into header word `addr` of the bank, and
  is passed on with its data rotated down by 64 bits, so the next slice finds
  its word in bits 63:0.
- A command beat starts a pass on the bank and is passed on unchanged.

To keep the hop wires quiet, a slice's beat fields keep their last values
while `chain_out_valid` is 0, and `chain_out_psum` and `chain_out_psum_error`
keep theirs while `chain_out_psum_valid` is 0. The top drives zero row sums with
`chain_in_psum_valid` 0 into slice 0. When a
slice finishes row `r` of a pass it adds the row sum in its input register (0
if that register is not valid) to its own and puts the result in its output
register, with the error flag set if its own flag or a valid incoming flag is
set. Its own flag is set from the row that holds a group with a width of 9 to
15 to the end of the pass. Because every slice adds the same delay, the
incoming sum for a row always arrives in the cycle that the slice needs it.

Let cycle `t` be the one in which a pass command sits in a slice's input
register. The slice copies its shadow vector into the active set so that
activation beats in its input register up to cycle `t + ACT_COPY_CYCLE` belong
to the pass, and later ones to the next. It reads the bank only from cycle
`t + 1` to cycle `t + BANK_FREE_CYCLE - 3`, so a beat that writes the bank may
sit in its input register from cycle `t + BANK_FREE_CYCLE` on. Row `r` of the
pass leaves in the slice's output register in cycle
`t + ROW_DELAY + ROW_CYCLES * r`, and the incoming sum for that row must sit in
the input register one cycle earlier, which is where the previous slice's
output lands because its command came two cycles earlier. A new pass
command may arrive `PASS_CYCLES` cycles after the previous one, and the slice
then decodes both passes with no idle cycle between them. The top keeps these
rules for slice 0, and the two-cycle step of the chain carries them to every
other slice.

With `LANES` = 2 these constants have the following values.

.. list-table::
   :header-rows: 1

   * - Constant
     - Cycles
   * - `ROW_CYCLES`
     - 8
   * - `PASS_CYCLES`
     - 512
   * - `ACT_COPY_CYCLE`
     - 9
   * - `ROW_DELAY`
     - 24
   * - `BANK_FREE_CYCLE`
     - 519

A slice leaves reset two cycles after the one before it, so slice 7 leaves
reset 15 cycles after slice 0. The top stretches a core reset to at least 32
cycles on the chain and opens its ports only when the reset bit that comes back
from slice 7 is 0.

Timing of the ports
-------------------

Input and output delays of the core ports are given against the mean clock
arrival at the port registers inside the block, and the block keeps those
registers within 50 ps of that mean. Weight inputs arrive 450 ps, activation
inputs 400 ps after the clock edge, and results must be valid 400 ps before the
next edge. Ring ports have 5 ns each way against `ring_clk`.
