Slice clock tree, hop hold and hold cells
=========================================

Runs of the slice's clock-tree stage (ORFS `cts` with the hooks
`flow/wdu_slice/cts.tcl` and `post_cts.tcl`) on one placement, 4 threads each,
then on the placement with scan chains. Figures use placement parasitics, with
clock wires estimated on M5, so they are estimates.

What the first tree showed
--------------------------

With 150 ps a side the hop inputs could not meet hold at FF without breaking
setup at SS. The worst input, before repair:

.. code-block:: text

   Startpoint: chain_in_data[506] (input port clocked by core_clk)
   Endpoint: chain.beat_data[506]$_DFF_P_
    184.12 ^ activations.shadow_high[107]$_DFF_P_/CLK   (reference register, early)
    -20.00  164.12 v input external delay
    242.88 ^ chain.beat_data[506]$_DFF_P_/CLK           (capture, late)
    -81.03   slack (VIOLATED)

The reference register, nearest the mean, sits on a gated branch that shares
only the pin buffer with the hop register, so 5% OCV on each side of about
170 ps at FF costs 17 ps that no common path gives back. On the same tree an
output side took 128 ps at SS from its register's clock pin and missed setup
by 11 ps. The budget went to 250 ps a side (plan, Budgets; review rows B1 to
B10).

Clock tree cells
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers
     - Clusters
     - Mean insertion SS (range)
     - Hold cells, share of cell area
     - Setup after repair
   * - first tree
     - BUFx12 LVT
     - default (218 clusters)
     - 285.2 ps (259.8 to 305.1)
     - 2,194, 3.4% (150 ps budget, hops not repaired)
     - 0
   * - ctsa
     - BUFx12 LVT
     - 30 within 40 um
     - 275.1 ps
     - 1,629, 2.6% (150 ps budget)
     - -2.4 ps
   * - ctsb
     - BUFx16f SLVT
     - 30 within 40 um
     - 225.6 ps
     - 1,670, 2.7% (150 ps budget)
     - -0.5 ps
   * - ctsc
     - BUFx12f SLVT
     - 20 within 30 um
     - 224.5 ps (200.1 to 251.1)
     - 1,838, 2.9% (150 ps budget)
     - 0

ctsc's settings were kept. With the 250 ps budget, repair could now pad the
hop inputs, and with plain BUFx2 cells it took 6,189 of them, 9.2% of the cell
area, over the 8% limit: a BUFx2 gives about 10 ps at FF and 30 to 35 ps at
SS, so an input wanting 50 ps at FF took five or six, and repair then broke
setup on the same inputs (-32.6 ps). The platform bars every `xp` cell, the HB
delay cells among them. Freeing the HB cells alone (hbA, hbB):

.. code-block:: text

   [INFO FLW-0956] hold buffers: 2759, 281.6 um2, 5.96% of 4722.4 um2 of cells
   worst slack max 3.05
   worst slack min -15.88

A second idea, moving the leaf buffers of the hop input registers one level up
the tree (they arrive 18 to 29 ps after the mean at FF), changed nothing that
mattered (hbA 2,789 hold cells against 2,759 without) and was dropped.

On the placement with scan chains the SRAM clock buffers could not climb past
the three delay buffers that the tree builder puts on the ungated branch, and
stopped at 30 to 34 ps of lead at FF. The hook now lets them climb to the pin
buffer's net:

.. code-block:: text

   [INFO FLW-0954] register clock arrival at slow: mean 236.6 ps, 216.9 to 261.8 ps, skew 44.9 ps
   [INFO FLW-0954] register clock arrival at fast: mean 154.9 ps, 140.4 to 172.1 ps, skew 31.7 ps
   [INFO FLW-0953] SRAM clock lead banks.g_bank\[1\].payload_low.sram: 88.4 ps at SS, 62.0 ps at FF
   [INFO FLW-0956] hold buffers: 2951, 301.2 um2, 6.35% of 4741.2 um2 of cells
   worst slack max 4.82
   worst slack min 0.92

Of the hold cells on the run before the HB cells were freed, 1,799 padded scan
inputs (SI) and the rest padded hop inputs and short functional paths.

Routing overflow
----------------

The soft blockage over the space between the header stack and bank 1 took the
global-route overflow from 4,119 to 611 (M2 315, M4 295), and the HB cells to
308 (M2 161, M4 147). What is left sits within 10 um of the west and east
edges in the hop pin band (y 90 to 150 um), where the hop registers, their
input buffers and their hold cells crowd the edge. Detailed routing cleared it
down to 40 violations (record of the slice route); leaving free space beside
each hop register was considered and not tried.

Not judged here: timing after routing, which the slice's sign-off run gives.
