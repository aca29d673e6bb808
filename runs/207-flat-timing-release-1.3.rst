====================================================
Run 207: flat timing of release 1.3, on the new grid
====================================================

Release 1.3 builds both levels again on a denser grid: the tile's M6 supply
pins at 5.4 um and the top's M7 straps at 5.4 um (:doc:`../doc/floorplan`,
section 8.12). Each layout below was timed flat with ``make flat-timing``, in
both modes at both corners, and the last is the one that the tile's run 021
and the top's run 132 sign off. Release 1.2 may not be bettered at the cost
of its margins: flat setup +4.3 ps, the rs\_ inputs 4.3 ps inside their
budget, hold +10.1 ps (run 206).

Layouts
=======

==================================================  ===========  ==========  ==============  =============
Layout                                              Flat setup   Flat hold   Port bits over  rs\_ inside
==================================================  ===========  ==========  ==============  =============
run 206 (release 1.2)                               +4.3 ps      +10.1 ps    0               4.3 ps
new grid, flow of release 1.2                       +10.2 ps     met         1               -10.8 ps
and the tile's constraints read again after         +15.6 ps     +10.3 ps    0               12.1 ps
routing, tile inputs slower than 80 ps sized up
and the tile's hold padded to 13 ps before routing  +9.4 ps      met         2               not kept
its cells, the top's ECO reading the constraints
after its extraction
as above, the ECO reading them before               +9.5 ps      met         2               not kept
and tile input paths held to 30 ps in the ECO,      +9.5 ps      +10.3 ps    0               32.2 ps
constraints after the extraction (release 1.3)
==================================================  ===========  ==========  ==============  =============

"met" marks a hold that flat timing passed whose figure was not kept. In
the first layout the rs_ready input of u_tile_nw broke its inside budget by
10.8 ps: the top drove it from a BUFx3 over a long wire, and its 142 ps edge
took 75.6 ps in the tile's input buffer, against 32.9 ps in u_tile_se.

.. code-block:: text

   load_slew11434/Y (BUFx3_ASAP7_75t_R)      24.7 fF  141.6 ps slew  102.7 ps
   u_tile_nw/input298/Y (BUFx6f_ASAP7_75t_SL)          25.3 ps slew   75.6 ps

The ECO stage now sizes up the driver of every net whose edge at a tile input
is slower than 80 ps at SS, up to three times (670 cells). In the third and
fourth layouts two tile inputs broke the top's side of their budget:
ld_data[28] of u_tile_se by 5.1 ps and hy_corner_in_data[1] of u_tile_sw by
2.9 ps. The top's own timing, on the tile's budget view, read ld_data[28] at
+18.1 ps, through a chain of ten BUFx2 from u_loader; the flat reads it from
the tile's own mean clock arrival, as it reads the top's outputs. The order in
which the ECO stage reads its constraints made no difference here (2.2 ps
before repair in both). Tile input paths under 30 ps now take faster or
larger cells as the output ports do (72 cells).

Result
======

=========  ======  ===========  ==========  ===============
Mode       Corner  Setup (ps)   Hold (ps)   Port bits over
=========  ======  ===========  ==========  ===============
func       SS      +9.5         +23.2       0
func       FF      +183.1       +10.3       0
shift      SS      +148.0       +23.2       0
shift      FF      +472.1       +10.3       0
=========  ======  ===========  ==========  ===============

.. code-block:: text

   FLAT PASS func_fast
   FLAT PASS func_slow
   FLAT PASS shift_fast
   FLAT PASS shift_slow

The port groups at SS in functional mode that come nearest their budget
(ps after the mean clock arrival at the tile's registers):

.. code-block:: text

   group      dir  ports  budget     slack   arrival  required   outside    inside  broken
   hy_corner_ inp     88     600     114.5     595.9     673.0       4.1      73.0       0
   rs_        inp      4     600     208.4     432.9     632.2     167.1      32.2       0
   pr_        inp    164     670     219.5     535.8     696.7     134.2      26.7       0
   pr_        out      4     710      65.2     232.6     293.1      33.1      27.4       0
   ld_        inp    236     660     115.6     651.5     744.7       8.5      84.7       0

Flat setup rises from +4.3 to +9.5 ps, the rs\_ inputs from 4.3 to 32.2 ps
inside, and hold from +10.1 to +10.3 ps. The thinnest figure is now the
top's side of the hy_corner\_ inputs, 4.1 ps (hy_corner_in_data[18] of
u_tile_sw), and of the ld\_ inputs, 8.5 ps. Shift setup at SS falls from
+287.6 to +148.0 ps. The layouts of the last row are those of the clean
``make signoff`` of release 1.3 (commit 7bf4499), whose own flat run gave
the same result, FLAT PASS in both modes at both corners.
