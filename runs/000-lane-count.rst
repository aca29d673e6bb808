==================================
Run 000: lane count from synthesis
==================================

The tile was synthesized twice on the same first RTL, once with two lanes
(LANES = 2) and once with one, at the slow corner with a 1,000 ps clock and
no port constraints, to choose the lane count that comes nearest the
specification's estimate of 25,000 cells a tile.

.. code-block:: text

   LANES = 2   60059 cells, 15087 of them registers, area 13922.6
   LANES = 1   57930 cells, 14283 of them registers, area 13592.6

==========  ========  =========  ============  =====================
LANES       Cells     Registers  Area (um²)    Level-0 smoothing
==========  ========  =========  ============  =====================
2           60,059    15,087     13,922.6      about 4,240 cycles
1           57,930    14,283     13,592.6      about 8,480 cycles
==========  ========  =========  ============  =====================

One lane saves 2,129 cells (3.5%), because the halo lines, the residual and
prolongation pipelines and the row buffer, not the lanes, set the tile's size.
It would add about 4,240 cycles to every V-cycle and put the frame near
2.05 ms, over the 2 ms budget. LANES stays at 2, and the specification's cell
estimate is replaced by the synthesized counts (section 1.1 of the
specification). Later RTL work brought the tile to 47,040 cells with two
lanes (run 013).

Not checked in this run: placement and timing of either variant.
