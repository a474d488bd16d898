Slice placement at SS
=====================

The slice was taken through synthesis, floorplan and placement with
`make slice-place` (NUM_CORES=8) on the RTL of commit e3880d6 and the flow of
commit be4bad7. Timing is at SS with 5% OCV derates, 30 ps setup
uncertainty, the 10% SRAM derate, scan flip-flops and clock gates in, and
ideal clocks.

First runs
----------

The first placement missed by 22 ps on two endpoints, and after the RTL
changes of the same afternoon by 43 ps:

.. code-block:: text

   detailed place report_wns
   wns max -43.13
   detailed place report_tns
   tns max -79.17

Every miss was a `chain_out_psum` output path. The placer had pulled the hop
output registers about 60 um in from the east edge towards the adder that
feeds them, so the 150 ps budget from register to pin failed on the wire
back to the pin.

Fix
---

`flow/wdu_slice/hop_registers.tcl` places the 1,124 hop input and output
registers in columns within 8 um of their pins before global placement and
fixes them there. The hop paths then take their budget on the wire inside
the slice, and the logic behind them is placed around the registers.

.. code-block:: text

   detailed place report_wns
   wns max 0.00
   detailed place report_worst_slack
   worst slack max 21.03
   core_clk period_min = 978.97 fmax = 1021.48

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Failing endpoints
   * - first placement
     - -22.17 ps
     - -42.02 ps
     - 2
   * - after the RTL changes
     - -43.13 ps
     - -79.17 ps
     - 3
   * - hop registers beside their pins
     - 0 ps (+21 ps worst slack)
     - 0 ps
     - 0

Longest stages after placement, all within the 700 ps plan except the two
first, which still have more than 100 ps of slack:

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic levels
     - Arrival
     - Slack
   * - incoming row sum to `chain_out_psum` (valid gate and 32-bit add)
     - 19
     - 817 ps
     - +129 ps
   * - operand to product (8x8 multiply)
     - 20
     - 808 ps
     - +140 ps
   * - input register to SRAM enable and address
     - 9 to 11
     - 680 to 740 ps
     - +181 ps
   * - extractor width select to weights
     - 13
     - 676 ps
     - +270 ps

Placed figures: 33,822 cells, 4,569 um2 of cells and 3,606 taps, 52.7%
utilization of cells, taps and SRAMs over a 149.04 um square core, SLVT at
8.3% of cells.

Not yet checked
---------------

Hold at FF before the clock tree is -21 ps on the hop inputs, as designed:
the 30 ps minimum from each input pin to its register is made by hold
buffers after the clock tree, which is not built yet. Each scan input pin has
its own tie-low cell (5,755 cells, 1.1% of utilization) until the chains are
stitched.

Floorplan check
---------------

`make slice-check` runs `scripts/check_floorplan.tcl` on the placed database
and the flow's settings: utilization, channel widths, halos free of cells,
macro orientations, pin sides, the top routing layer, every flip-flop a scan
flip-flop and every scan enable connected. It passed all eight checks on this
run. On a copy of the database with one payload macro moved 3 um it exited 1
with three failures: the macro placement, the channel (14.30 um against
17.28) and the halos. The flow itself stops with an error on an output without
a delay (FLW-0941), a constraint that matches nothing (STA-0366 in the
synthesis log), overlapping macros (FLW-0952) and a supply that does not reach
the SRAMs (PSM-0069); each was seen once on a deliberately broken copy.
