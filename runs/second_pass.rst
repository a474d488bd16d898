Second pass: make signoff from a clean clone
============================================

This pass ran `make signoff` in a fresh clone of the repository, with every
stage stamped by the content of its inputs (`scripts/stage.py`). Changes
committed while it ran touched only stages that had not yet started, so the
stamps of the finished ones held: a later `make signoff` in the same clone
reported `stage synth: inputs unchanged, kept` for every slice stage and went
on from the first stage whose inputs had changed. The runs used 8 threads.

Slice
-----

Changes against the first pass (`runs/slice_route.rst`):

- Setup is repaired once more on global-route parasitics with a 20 ps
  margin. A hold pass there was tried on a copy of the first pass's tree and
  left out: it stalled on the hop inputs, whose hold estimate moved by up to
  50 ps against the tree stage's and extraction's, and took their setup to
  -39 ps.
- The scan outputs have port buffers, and the hop registers are placed
  rather than fixed after global placement, so that resizing cannot leave one
  overlapping its neighbour (DPL-0033 on a 4-thread trial).

The tree put the registers at 239 ps mean at SS (218 to 261 ps) and the
SRAM clocks 51 to 63 ps ahead at FF, with 2,615 hold buffers (5.69% of cell
area). Global routing ended with 115 overflow (308 in the first pass), and
the setup repair there took 9 minutes. Detailed routing took 46 minutes:

.. code-block:: text

   violations by iteration: 19103 5401 5109 668 155 74 61 60 58 58 48

Sign-off (`signoff run signoff/wdu_slice.toml`, both modes, SS, TT, FF):

.. code-block:: text

   fail setup/func/SS -0.098118 ns (at least 0), scan_en to chain.chain_out_data[44]$_DFF_P_/SE; 189 of 17971 endpoints miss
   fail output_setup/func/SS -0.047111 ns (at least 0), chain.chain_out_data[259]$_DFF_P_/QN to chain_out_data[259]; 18 of 566 endpoints miss
   fail hold/func/FF -0.032092 ns (at least 0), chain.beat_data[266]$_DFF_P_/QN to activations.shadow_high[266]$_DFF_P_/D; 560 of 17971 endpoints miss
   fail slew/func/SS 143 pins over; worst chain.chain_out_data[6]$_DFF_P_/SE 0.3952 ns (at most 0.32)
   figures: ... cell_area_um2=4714.5 wire_length_um=4.0864e+05 power_mw=51.941 setup_slack_ns=-0.098118 hold_slack_ns=-0.032092
   SIGNOFF FAIL wdu_slice (not signed off): 21 passed; failed: drc, slack, electrical, record; open: routing, lvs

+-------------------------------+-----------------------------+-----------------------------+
| Slice figure                  | First pass                  | This pass                   |
+===============================+=============================+=============================+
| Setup at SS                   | -132 ps, SRAM write data    | -98 ps, scan enable only    |
+-------------------------------+-----------------------------+-----------------------------+
| Hold at FF                    | -24 ps on 340 scan inputs   | -32 ps on 560 endpoints     |
+-------------------------------+-----------------------------+-----------------------------+
| Scan enable slew at SS        | 0.58 ns                     | 0.40 ns                     |
+-------------------------------+-----------------------------+-----------------------------+
| Router markers                | 40 (10 shorts)              | 48 (10 shorts)              |
+-------------------------------+-----------------------------+-----------------------------+
| Scan output port buffers      | missing                     | present                     |
+-------------------------------+-----------------------------+-----------------------------+
| Power                         | 52.4 mW                     | 51.9 mW                     |
+-------------------------------+-----------------------------+-----------------------------+

The SRAM write-data paths now meet setup. What misses at SS is the scan
enable, in mission mode, on the east hop registers: its net still has
0.40 ns of slew after extraction. Hold got worse: the setup repair at global
route sped up paths that no later pass checked for hold, and the worst are
now functional paths from the hop input registers into the activation store.
The router's markers moved from the hop pins to two clusters at the channel
mouths of bank 0 and beside the activation store. The top takes its slice
power as 52.4 mW, 0.5 mW above this figure.
