Top placement around eight slice abstracts
==========================================

The top was synthesized with the slices as black boxes and placed with
`make top-place` (NUM_CORES=4) at commit 344d9bd, around a slice abstract
written from the slice's placed database (`3_place.odb`). Until the slice has
a clock tree its timing view is taken with an ideal clock inside the slice,
because the raw view carried the 3 ns of the unbuffered clock net into every
output arc.

Outline
-------

The slice came out at 153.36 um square, so the die is
30 + 4 x 153.36 + 3 x 10.03 + 20.04 = 693.58 um wide and
2 x 153.36 + 10.01 + 2 x 0.27 = 317.52 um tall (one empty row at the bottom
and top keeps the edge rails' vias), 2.18 to 1. The channels are a few
nanometres over 10 um because each slice origin is moved onto the M4 and M5
tracks of its hop and clock pins. The top column is 30 um wide and 48.6% full
after placement repair, and no logic cell lies outside it.

Result
------

.. code-block:: text

   detailed place report_wns
   wns max -101.52
   detailed place report_tns
   tns max -846.32

All 25 failing endpoints are `u_sequencer.chain_data[*]`. They are driven by
one flip-flop, `u_weight_ingress.read_slot`, which selects about 530
multiplexer bits spread over the full 317 um height of the column and was
buffered as a serial chain. The hop paths into slice 0, out of slice 7 and the
turn from slice 3 to slice 4 have more than 660 ps of setup margin, and hold
on the turn is +56 ps before the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top cells after synthesis (slices aside)
     - 30,505
   * - setup WNS / TNS at SS
     - -101.5 ps / -846 ps, 25 endpoints
   * - hold at FF before the clock tree
     - -6.9 ps, 518 endpoints
   * - column utilization
     - 48.6%

Fix
---

Commit 69158a8 gives each group of 64 data bits its own copy of the select
register, and copies the result FIFO's read pointer per 16 bits. The same
commit moves the 2 x 64 scales and the result FIFO behind 26 clock gates,
because the top logic was more than twice its planned 14,000 cells: in ASAP7
every flip-flop with an enable pays a multiplexer, and those two stores hold
4,096 such bits.

.. code-block:: text

   detailed place report_wns
   wns max -16.29
   detailed place report_tns
   tns max -16.29

.. list-table::
   :header-rows: 1

   * - Figure
     - 344d9bd
     - 69158a8
   * - top cells after synthesis (slices aside)
     - 30,505
     - 21,992
   * - setup WNS / TNS at SS
     - -101.5 ps / -846 ps
     - -16.3 ps / -16.3 ps
   * - failing endpoints
     - 25
     - 1
   * - column utilization
     - 48.6%
     - 39.5%

The one remaining endpoint was the scale read: a 128-to-1 selection of the
row's scale from the row counter, into the first stage of the multiplier
(`u_result_unit.multiply.s1_scale`), about 16 ps over.

Second fix
----------

Rows arrive at least `ROW_CYCLES` apart, so the row count of the next row is
settled several cycles before its row. The scale store now registers the
row's scale in both banks, and the bank is chosen in the next stage. A first
placement with only that change moved the worst path to the result credits:
`res_out_ready` arrives 400 ps into the cycle and ran through the credit
adder and compare into `credit_ok`, 165 ps over. The credit logic now
prepares both outcomes from registers and the port only selects between them.
Both changes keep every port cycle the same; the bench, coverage and mutants
pass unchanged.

.. code-block:: text

   detailed place report_wns
   wns max 0.00
   detailed place report_worst_slack
   worst slack max 125.96

This run used `FLOW_VARIANT=scalefix` of the same configuration, so that
the database of the previous run stayed in place for the clock-tree work.
Hold at FF before the clock tree has 989 endpoints at -6.9 ps at worst, all
port inputs straight into their registers with ideal clocks; they are left
to hold repair after the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - 69158a8
     - this commit
   * - top cells after synthesis (slices aside)
     - 21,992
     - 22,031
   * - setup WNS at SS
     - -16.3 ps
     - 0 ps (+126 ps worst slack)
   * - column utilization
     - 39.5%
     - 39.6%
