================================
Run 116: top sign-off of run 115
================================

The sign-off command judged the top of run 115 in full, with ``--record``,
after the tile's sign-off of run 015 had passed. It wrote the top's 19
figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 144 s
   PASS  bench        16 of 16 items passed, 784 s
   PASS  slack        36 of 36 items passed, 551 s
   PASS  electrical   13 of 13 items passed, 547 s
   OPEN  ir           0 of 2 items passed, 1856 s
           fail drop/VDD: 5.8753 % (at most 2), 41.1 mV at u_tile_ne (671.361, 51.141)
           fail drop/VSS: 5.9314 % (at most 2), 41.5 mV at u_tile_se (400.881, 50.757)
   PASS  gatesim      24 of 24 items passed, 1920 s
   PASS  rtl          7 of 7 items passed, 2771 s
   PASS  mutants      2 of 2 items passed, 3641 s
   FAIL  drc          2 of 89 items passed, 5948 s
           fail gds/cells: 6 cells differ between the GDS and the database: u_tile_ne (cps_tile)
           is not at its place in the GDS, ...
   FAIL  lvs          1 of 3 items passed, 695 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL cps_top (not signed off): 26 passed; failed: drc, lvs; open: ir

=========================================  ==================
Figure                                     Run 116
=========================================  ==================
Setup slack, func, SS                      +22.7 ps
Hold slack, FF                             +12.8 ps
Setup slack, shift, SS                     +258.1 ps
Port register skew                         9.8 ps
Synthesized cells                          47,339
Placed cells                               58,507
Cells of all levels                        233,259
Power (workload, tiles included)           286.8 mW
Mutants, all and control logic             96.7%, 85%
Router violations                          0
=========================================  ==================

The crossings check first found the ring's handshake and held words and the
tiles' scan inputs unlisted; the configuration now names them (two
synchronizer pairs, two qualified words, and the scan inputs as static in
the functional mode).

Cause of the DRC and LVS failures
=================================

The GDS had the three mirrored tiles mirrored about their origins: NE's
cell reference stood at (542.058, 1.104) with its outline at 283.452 to
542.058 um, over SE, and the front-end rules failed by the tens of thousands
where the tiles overlapped. The stock flow kept the KLayout technology file
of an earlier build folder, which named the tile LEF at a path that had gone,
so the merge placed the tiles without their size. The GDS rule now writes
that file anew, and the GDS of the same layout has every tile at its place
(run 118).

The ir check is open with the reason in ``signoff/pending`` and run 117.
