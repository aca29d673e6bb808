==========================================
Run 118: DRC and LVS on the mended top GDS
==========================================

With the KLayout technology file written anew before the merge, the GDS of
the layout of run 115 has each tile reference at its place, read back from
the GDS:

.. code-block:: text

   r0  *1 1.104,1.104     (1.104,1.104;259.71,105.324)     u_tile_sw
   m90 *1 530.184,1.104   (271.578,1.104;530.184,105.324)  u_tile_se
   m90 *1 800.664,1.104   (542.058,1.104;800.664,105.324)  u_tile_ne
   m0  *1 1.104,221.4     (1.104,117.18;259.71,221.4)      u_tile_nw

One cell, cps_tile, from the tile's own GDS, serves all four references.
The sign-off command's decks groups then passed (``--only drc,lvs``):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 766 s
           note: traced to their pins, and not checked inside: cps_tile
   PASS  drc          3 of 3 items passed, 1875 s
           note: the deck ran on 422 of the die's 2106 windows; --seed draws others
           note: 271612 markers lie in 15 rules that stock blocks break too, and are not judged

The other checks of the top stand as in run 116, on the same DEF, netlist
and parasitics. Not checked: the 1,684 DRC windows that the deck did not
draw, and the inside of the tiles at this level, which the tile's own run 015
checked.
