Top power grid and bump model
=============================

The first pass's top dropped 7.59% on VDD and 4.71% on VSS from the bumps to
the slice pins, against 2% (`runs/top_route.rst`). The M8 and M9 straps were
1.6 um wide every 25 um for each rail, and each bump fed its rail at one
1.6 um point on the nearest M9 strap. M9 reads 0.4 ohm a square in sign-off,
so most of the drop was the current crowding into that point and along a
strap every 25 um.

Trials
------

Each trial rebuilt the top grid of `flow/kericho_wdu/pdn.tcl` on the routed
top of the first pass (the copy with the H-tree's supply pins joined) with
`scripts/pdn_trial.tcl`, wrote the bump points from that grid with
`scripts/bump_sources.tcl`, and ran `signoff run signoff/kericho_wdu.toml
--only ir -D stage=...` with the slices drawing 52.4 mW each.

The first rebuild kept half of the new straps only: the old grid's M9 pins
were still on the supply ports, and pdngen leaves out a strap that would
touch a pin of the other net. The trial script now removes the old pins with
the old wiring. A fresh floorplan has none, so the flow itself was never
affected.

.. code-block:: text

   M8/M9 1.6 um every 6.4 um, 16 um pads:  pass drop/VDD 1.9479 % (at most 2), 13.6 mV at u_slice4 (595.608, 240.336)
                                           pass drop/VSS 1.9377 % (at most 2), 13.6 mV at u_slice4 (595.8, 240.336)
   M8/M9 2.0 um every 6.4 um, 16 um pads:  pass drop/VDD 1.8617 % (at most 2), 13 mV at u_slice4 (595.608, 240.336)
                                           pass drop/VSS 1.8476 % (at most 2), 12.9 mV at u_slice4 (595.8, 240.336)

+------------------------------------------+--------+--------+
| Grid and bump model                      | VDD    | VSS    |
+==========================================+========+========+
| 1.6 um every 25 um, one point a bump     | 7.59%  | 4.71%  |
+------------------------------------------+--------+--------+
| 1.6 um every 6.4 um, 16 um pads          | 1.95%  | 1.94%  |
+------------------------------------------+--------+--------+
| 2.0 um every 6.4 um, 16 um pads          | 1.86%  | 1.85%  |
+------------------------------------------+--------+--------+

The grid now has the last row. A pad covers two or three straps of its rail,
since the 50 um bump grid does not fall on whole strap pitches, and it feeds
each of them every 1.6 um beneath the pad (84 VDD and 78 VSS bumps, 1,980 and
1,740 points).

Not measured: the shares of the denser mesh and of the pad model, which
changed together, and the drop on the layout of this pass, which the full
sign-off run gives. The margin left is 0.14%, and the worst point is still
over slice 4, which has no bump row over its centre.
