LANES from the first synthesis
==============================

The slice was synthesized with the project flow (`make slice-synth`, ASAP7
LVT/RVT/SLVT, no adder map, `-noabc`, 1.0 ns) once with `LANES` = 2 and once
with `LANES` = 1, from the RTL of commit 69c4a6a (the second run from a
copy of the RTL with only the package value changed). The counts are all
cells of the synthesized netlist, from the flow's `synth_stat.txt`.

.. list-table::
   :header-rows: 1

   * - `LANES`
     - Slice cells
     - Slice cell area
     - Eight slices
     - Against 26,000 a slice
   * - 2
     - 27,043
     - 3,630 um2
     - 216,344
     - +4%
   * - 1
     - 20,763
     - 2,808 um2
     - 166,104
     - -20%

The cell areas leave out the six SRAM macros (7,022 um2). The top logic,
synthesized with the slices as black boxes, does not depend on `LANES`; its
count is in the runs table.

Two lanes come nearest the planned 26,000 cells a slice and give the planned
128 MACs a cycle (the workload run of the top bench prints
`FIGURE macs_per_cycle 128.00` and `FIGURE lanes 2`). One lane would halve the
throughput and leave the slice a fifth under its estimate. `LANES` stays 2.

Most of the difference is the second lane's funnel window, extractors and
multipliers: eight more 8x8 multipliers and a wider adder tree in the dot
product, and a second 64-bit window and extractor set in the decoder.
