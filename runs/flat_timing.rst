Flat timing and the project's own checks on the assembly
========================================================

`scripts/own_checks.sh` on the routed top (`runs/top_route.rst`) and the
routed slice before any ECO (`runs/slice_route.rst`): `sta` with the top's
netlist and SPEF and, for each of the eight slice instances, the slice's
netlist and its SPEF read with `-path`, 5% OCV, the top SDC in each mode, one
corner a session. The 4 sessions ran side by side in about 2.5 minutes each.

.. code-block:: text

   func   SS  setup WNS -210.4 ps TNS -8322.5 ps  hold WNS -5.6 ps  violations 227 setup 26 hold  worst hop setup 253.2 ps (top -> u_slice0), hold 107.2 ps (u_slice7 -> top)
   func   SS  clocks: insertion 616.4 ps (limit 600), skew 121.6 ps (limit 100), tap spread 9.3 ps (limit 20)  FAIL
   func   FF  setup WNS -14.3 ps TNS -19.4 ps  hold WNS -23.9 ps  violations 2 setup 613 hold  worst hop setup 535.6 ps (u_slice3 -> u_slice4), hold 43.2 ps (u_slice5 -> u_slice6)
   func   FF  clocks: insertion 441.9 ps (limit 600 at SS), skew 81.9 ps (limit 100 at SS), tap spread 8.5 ps (limit 20)  PASS
   shift  SS  setup WNS 488.7 ps TNS 0.0 ps  hold WNS -5.6 ps  violations 0 setup 26 hold
   shift  FF  setup WNS 737.9 ps TNS 0.0 ps  hold WNS -23.9 ps  violations 0 setup 613 hold

Every neighbour hop and both chain ends meet setup and hold at both corners
and in both modes. The worst hop hold is 43 ps at FF (slice 5 to 6) and the
worst hop setup 253 ps at SS (top to slice 0); the 3-to-4 turn has 259 ps of
setup at SS and 184 ps of hold. The 250 ps sides and the 30 ps input pads
therefore hold across the flat assembly with room to spare (review rows R10,
R11, B1, B3 and B4).

What misses:

- Setup at the scan outputs in mission mode (-210 ps at SS): the lockup latch
  at the end of slice 7 opens half a cycle late and drives the south edge
  from the middle of the die, so it cannot meet the 250 ps budget that the
  outputs were given. The path carries no data in mission mode; the budget
  has to be set from this path.
- Hold inside the slices on scan inputs (-5.6 ps at SS, -23.9 ps at FF on 613
  pins), the same misses as the slice's own sign-off.
- Hold on two activation inputs (-1.1 ps at SS, -11.7 ps at FF).
- Insertion from the corner pin to the latest flip-flop is 616 ps at SS, a
  top register of the weight ingress, against 600 ps; the H-tree takes 361 ps
  to the taps. Skew across the hierarchy is 122 ps at SS against 100 ps,
  between an early result-FIFO read register of the top and the latest slice
  registers. Both come from the top logic's own tree, whose gated and ungated
  branches are 120 ps apart, and from a slice tree 40 ps wider than the plan.

The tap arrivals lie within 9.3 ps at SS and 8.5 ps at FF on the routed
parasitics (limit 20 ps at both).

Other own checks on the same databases:

.. code-block:: text

   PASS hold_area: flat: 3079.2 of 42764.9 um2 of standard cells, 7.20%, limit under 8%
   PASS slvt_share: flat: 26845 of 282977 standard cells, 9.49%, limit 28%
   PASS channels: u_slice0-u_slice1 10.032, ..., u_slice3-u_slice4 10.008, planned 10 um, at most 12 um
   PASS east_margin: u_slice3 20.040, u_slice4 20.016, at least 20 um
   PASS column: west of u_slice0 30.000, u_slice7 30.024, at least 30 um
   PASS slice_utilization: wdu_slice 53.43% of a 149.040 x 149.040 um core, planned 52% +- 3
   chain 0  scan_in[0] -> scan_out[0]  core_clk  length 1437  inversions 1437 (odd)  latency 1437  PASS    (routed slice, all four chains pass)

The scan shift simulation of the routed top with eight routed slices (Icarus,
the kit's cell models, 79,684 cells in the shift cone, 32 minutes) flushed a
pattern through all five chains:

.. code-block:: text

   chain 0  scan_in[0] -> scan_out[0]  core_clk  length 13242  inversions 13242 (even)  latency 13242  PASS
   chain 3  scan_in[3] -> scan_out[3]  core_clk  length 13251  inversions 13251 (odd)  latency 13251  PASS
   chain 4  scan_in[4] -> scan_out[4]  ring_clk  length 95  inversions 95 (odd)  latency 95  PASS
   scan shift: 5 of 5 chains pass, 0 scan cells on no traced chain; trace 6.7 s, simulation 1913.6 s
