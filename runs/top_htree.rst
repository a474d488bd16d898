Top H-tree, first build
=======================

`make top-cts` at this commit builds the H-tree of `flow/kericho_wdu/htree.tcl`
on the top's placement (`3_place.odb` of commit 69158a8), hands the stock
tree builder only the top logic's tap, its 30 gated nets and `ring_clk`, trims
the slice taps and repairs setup. `make top-taps` then reports the arrival at
each slice clock pin at FF and holds it to 20 ps at SS
(`scripts/tap_arrivals.tcl`). All figures are from placement estimates, with
the slice abstract written from the placed slice, so they are estimates.

The tree: one buffer beside the corner pin, up the top column, a corner buffer
at the central channel, one repeater, the middle split, two pair splits, four
column splits and one tap beside each slice clock pin, with a ninth tap
(`clock_tap_top`) at the column-0 split for the top logic. BUFx16f LVT
buffers, M6 and M7 with a double width and spacing rule above the taps.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
   * - corner pin to tap inputs
     - 389 to 392
     - 268 to 270
   * - slice pins, abstract with the placed slice's lumped clock load (1.27 pF)
     - 874.4 to 878.3 (spread 3.9)
     - 643.2 to 646.5 (spread 3.3)
   * - slice pins with a 5 fF clock pin (scratch copy of the view)
     - 416.4 to 419.5 (spread 3.1)
     - 284.5 to 286.7 (spread 2.2)
   * - top registers, insertion min / max / mean
     - 621 / 745 / 700
     - 419 / 500 / 467
   * - top registers, skew
     - 124
     - 81

The tap check was seen to fail: with `clock_tap_u_slice3` resized to
BUFx12f, slice 3 arrived at 1110.0 ps against 874.4 to 878.3 for the others,
and `make top-taps` exited 2.

Open
----

- The tree takes about 390 ps at SS to the taps, against the plan's 300, and
  the top logic's own tree adds about 280 ps, so the top registers average
  700 ps against the 600 ps limit. Repeater spacing and BUFx24 did not help;
  SLVT clock buffers gave 339 ps to the taps and a 610 ps mean.
- Gated and free top registers are 124 ps apart at SS; the tree builder does
  not balance them.
- With the placed slice's abstract the slice pins look 250 ps late, and the
  tree step's hold repair put 7,176 buffers on `u_slice0/chain_in_*` before it
  stopped (RSZ-0060). The tree step now repairs setup only, until the slice
  abstract is written after the slice's own clock tree.
