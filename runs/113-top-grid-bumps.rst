===================================================
Run 113: top grid for the bump array, budget misses
===================================================

Run 113 rebuilt the top of run 112 with two changes to the power grid, and
then timed the pair flat.

Cause
=====

With the tiles counted at no power (their sign-off run was not finished),
run 112 read 2.25% on VDD and 2.43% on VSS against 2.0%, worst in the top
area and at the north edge. The top area holds the densest logic, whose rail
current the thin M5 straps (0.12 um at 10.8 um) carry to M6. The VSS bumps
had no row within 39 um of the north edge, because the array started from a
fixed corner.

Fix
===

- M5 straps at 5.4 um, as in the tiles.
- The bump array is centred on the L's bounding box (84 VDD and 63 VSS bumps,
  integration notes, section 3).

The flow's own extraction gave +18.8 ps setup and +9.5 ps hold, with no
router violation. The ECO stage found nothing to repair.

Flat timing
===========

The flat run of this top with the tile of run 015 met timing (+18.5 ps setup,
+8.6 ps hold) but broke port budget version 2 on 11 setup and 37 hold bits,
all on the top's side:

.. code-block:: text

   group      dir  ports  budget     slack   arrival  required   outside    inside  broken
   pr_        out      4     710      36.1     215.1     238.4     -21.6      44.9       3
   po_        out    324     660      81.8     243.2     266.7     -43.3      66.8       8
   hx_        out    120       0      31.0      39.4      21.1     -13.1      31.4      31   (hold)
   rs_        out    260       0      35.3      39.9      10.5      -2.5      31.9       6   (hold)

The top is timed through views that carry no budget, so its repairs used the
tile's spare time on these ports. Run 114 closes the top to the budget.
