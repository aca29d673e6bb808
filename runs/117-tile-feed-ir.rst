==========================================
Run 117: drop under a tile, from the bumps
==========================================

The top's ir check draws each hardened tile's power at one node at its
centre. In run 116 the highest currents through the M6-M7 vias over NE all
lie in the column next to that node (4.0 mA on the worst, 3 uA on the median,
0.33 mA if the tile drew evenly over its 240 vias), and the check read 5.88%
on VDD and 5.93% on VSS at the tile centres, against 2.0%.

``make check-tile-feed-ir`` stands in for that part of the check. It reads
the routed tile of run 015 with its own grid, lays the top's M7, M8 and M9
straps over it as the top lays them over u_tile_sw, and solves the static
drop twice: fed at the tile's M6 pins, and fed from the 18 VDD and 12 VSS
bumps above it. Layer resistances are the platform's, and the cells draw the
timer's power at one activity for the whole tile, chosen so that the tile
draws the 56.32 mW of its own sign-off run.

.. code-block:: text

   tile power 56.32 mW at activity 0.169 (target 56.32 mW)
   VDD fed at the tile's pins:    4.40 mV (0.629%) over 129457 pins
   VSS fed at the tile's pins:    4.43 mV (0.634%) over 129457 pins
   VDD fed from 18 bumps:    6.70 mV (0.957%), of which the top's grid 0.328%
   VSS fed from 12 bumps:    7.59 mV (1.085%), of which the top's grid 0.451%
   TILE-FEED-IR PASS: 1.084% in all (at most 3%), 0.451% in the top's grid (at most 2%)

Fed at its pins the tile reads 0.63%, near the 0.57% of its own sign-off,
whose powers came from the workload. With ten times the tile's power the
check fails (12.6% in all, 4.69% in the top's grid), as it must.

Not covered: the current that neighbouring tiles and the top's logic draw
from the same bumps, and the tiles other than u_tile_sw, whose straps lie at
other phases of the same pitches.
