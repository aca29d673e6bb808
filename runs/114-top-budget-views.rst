===================================
Run 114: top closed on budget views
===================================

Run 114 built the top on budget views of the tile: each views session also
writes every port's slack against version 2, and ``scripts/budget_view.py``
moves the arcs of the slow and fast views by those slacks, so that every
port stands at the edge of its budget for the top's synthesis and repairs.

The flow's own figures on the real views were +8.2 ps setup and +13.3 ps
hold. The flat run kept every port bit within version 2 in both modes and at
both corners, with +1.4 ps flat setup at SS on u_phase.fill[2].

Check-targets then failed on one channel:

.. code-block:: text

   FAIL  top: channel u_tile_ne to u_tile_se 12.018 um (at most 12 um)

The pitch was rounded down to the grid, but the macro placer moves a tile by
a fraction of a track to put its pins on tracks. Run 115 keeps 0.08 um back.

A rebuild with that allowance then left one po_data bit of NE 1.2 ps over its
budget with the slack-moved views, because the arcs kept their load
dependence and NE's pin sees less load than the tile SDC's 10 fF, and on
views with fixed outputs the repairs after the clock tree and in the ECO
stage stopped 16.8 ps short with twice the cell area free. Both are mended in
run 115.
