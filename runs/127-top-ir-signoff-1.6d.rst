=====================================================
Run 127: the top's ir check again, with signoff 1.6d
=====================================================

The top's ir item stands open on a 'tool:' row: the sign-off command draws
each hardened tile's power at one node in the middle of its supply pins and
read 5.88% on VDD and 5.93% on VSS at the tile centres (runs 116 and 122).
The machine now has signoff 1.6d, and the item was tried again twice.

First try: no tile run in the build
===================================

On the routed top of release 1.0, rebuilt by ``make`` from commit 6dc7892
(its DEF the same as run 123's), ``signoff run signoff/cps_top.toml --only
ir`` passed. The bump feed points were written again from the routed DEF
first (84 VDD bumps with 1,344 points and 63 VSS bumps with 1,008,
unchanged).

.. code-block:: text

   signoff 1.6d: cps_top (block, asap7)
   PASS  ir           2 of 2 items passed, 566 s
           note: nothing fails under the pending row cps_top:ir in signoff 1.6d: remove the row if its fault is mended
   drop/VDD  1.6664 % (at most 2), 11.7 mV at u_coarse.u_level3.u_macro (314.09, 154.176)
   drop/VSS  1.5483 % (at most 2), 10.8 mV at u_coarse.u_level3.u_macro (314.09, 153.792)

These are exactly the figures that run 124 read with the tiles at no power.
That build had no sign-off run of the tile of its own, so the command
counted the tiles at no power (its whole run of the ECO top in the same
build, run 128, gave 61.76 mW, the top's own logic and SRAMs alone). The
pass says nothing about the tiles' current. On the strength of it the rows
``cps_top:ir`` and ``cps_top_eco:ir`` and the stand-in's place in ``make
signoff`` were taken out (commit 0895168), and a clean ``make signoff`` was
started on that basis.

Second try: with the tile's own run
===================================

After the tile's sign-off run (SIGNOFF PASS, 56.42 mW) in the same build,
``signoff run signoff/cps_top_eco.toml --only ir`` on the ECO top of run 128:

.. code-block:: text

   signoff 1.6d: cps_top_eco (block, asap7)
   FAIL  ir
           fail drop/VDD: 5.8786 % (at most 2), 41.1 mV at u_tile_ne (671.361, 51.141)
           fail drop/VSS: 5.9347 % (at most 2), 41.5 mV at u_tile_se (400.881, 50.757)

The figures and places are those of runs 116 and 122: 1.6d still draws each
tile's power at one node. The clean run was stopped before its ECO sign-off
ended, both 'tool:' rows were restored in ``signoff/pending`` with these
figures, ``make check-tile-feed-ir`` went back into ``make signoff`` as the
stand-in, and the clean run was started again (run 129).

Lesson: a check item tried alone in a build must have every input that the
whole run has; here the tile's own run was missing, and the command counted
the tiles at no power without a note in the ir item.
