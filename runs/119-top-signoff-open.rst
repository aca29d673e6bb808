=========================================
Run 119: whole top sign-off, SIGNOFF OPEN
=========================================

The sign-off command judged the top of run 115 in full once more, on the
GDS mended for run 118 and with the commit that records runs 116 to 118.
Every check passed but ir, which stands in ``signoff/pending``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 257 s
   PASS  gatesim      24 of 24 items passed, 723 s
   OPEN  ir           0 of 2 items passed, 911 s
           fail drop/VDD: 5.8753 % (at most 2), 41.1 mV at u_tile_ne (671.361, 51.141)
           fail drop/VSS: 5.9314 % (at most 2), 41.5 mV at u_tile_se (400.881, 50.757)
   PASS  mutants      2 of 2 items passed, 1023 s
   PASS  lvs          7 of 7 items passed, 1082 s
   PASS  rtl          7 of 7 items passed, 1723 s
   PASS  drc          3 of 3 items passed, 2108 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN cps_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The figures equal those of run 116 (setup +22.7 ps at SS, hold +12.8 ps at
FF, shift setup +258.1 ps, 286.8 mW, mutants 96.7% and 85%), and the record
check found them within 2% of ``runs/signoff.csv``. The ir row is the
check's point load for each tile, for which run 117 stands in.
