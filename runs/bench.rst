Testbenches and mutants
=======================

Both benches were run by `signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants` (CI runs the same command), the slice's at
commit 69158a8 and the top's on the commit that added the
`core_reset_results` run (the RTL of b980f14).

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Simulated time of all runs
     - Mutants caught (all / control)
   * - `kericho_wdu`
     - 10 (workload, slice_order, core_reset, core_reset_results, ring_reset,
       bad_width, backpressure, earliest, registers, reset_ring_access)
     - about 4 s
     - 29 of 30 / 20 of 20
   * - `wdu_slice`
     - 3 (workload, bad_width, reset)
     - under 1 s
     - 30 of 30 / 19 of 20

Figures printed by the top bench's workload run: `macs_per_cycle` 128.00 and
`lanes` 2. The slice-order run prints 111.17, against the plan's estimate of
about 114. The bench measures throughput from outside as the MACs of tiles 2
to 5 over the cycles from the last result beat of tile 1 to the last result
beat of tile 5. With `res_out_ready` held at 1 the row latency is fixed, so
this equals the specified measure from the first MAC of tile 2 to the last MAC
of the last tile.

Survivors
---------

Earlier draws left three survivors, and each got a better test:

- A result credit bit inverted (`u_result_unit.credits[2]`). The backpressure
  run now stalls the results repeatedly and reads `PASS_COUNT` and
  `RESULT_COUNT` through the ring in every stall, so credits that lie idle or
  run over are seen.
- The chain adder's output register loading while no row is valid. The
  interface now states that idle hop fields keep their values, and the slice
  bench checks that every cycle. That check also found a real fault: the row
  sum loaded in the first cycle of a core reset, fixed in commit e3880d6.

Two survivors stand:

- Slice: `decoder.u_header_unit.fresh` stuck at 1 as the condition of the
  held header slots. It changes no output. The held slots are read only two
  cycles after a fresh word, except after a reset in the cycle between, and
  then the entry they feed is marked invalid and never reaches the
  multipliers. An ABC proof of the header unit against the mutant, with the
  fields masked by their valid bit, passed in 0.3 s; the same proof against a
  slot that never loads finds a counterexample, so the proof can fail. The
  proof over the whole decoder did not finish in six minutes, so the last
  step rests on the argument above. The tool's own proof stops undecided.
- Top: the clock of one scale-store clock gate inverted. The gate then opens
  half a cycle early and captures the same stable data, so no zero-delay
  simulation can show it. Only timing on the netlist can.

Listed weaknesses
-----------------

- The core's rule that it ignores a request until it has seen it low once
  after its reset cannot be reached from the ports: the ring stop sees a core
  reset and drops its request within about three ring cycles, and the core
  stays in reset for about 55 core cycles after `rst_n` rises. A copy of the
  design with that rule removed passes every run. A copy that also keeps the
  request raised through the reset fails the `reset_ring_access` run.
- With a random start state (`+verilator+rand+reset+2`) the slice's assertion
  that no SRAM is written while its bank can be read fires before the reset
  has travelled down the chain, because the slices run on random state until
  then. Sign-off's runs start from a defined state and are not affected.
- Not tested: a `STATUS` bit set in the same cycle as its read (the ring stop's
  own unit test covered it, but no bench run does), and writes to `STATUS`.

Coverage
--------

`signoff run signoff/NAME.toml --only coverage` over all runs of each bench,
the slice's at commit aabf7b0 and the top's with the `core_reset_results`
run:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - `kericho_wdu`
     - 100% (802 of 802)
     - 99.7% (326 of 327)
   * - `wdu_slice`
     - 100% (306 of 306)
     - 100% (97 of 97)

The branch not taken is the test-mode arm of the reset synchronizer's bypass,
which no mission-mode run reaches. Coverage runs in CI from this commit on.
