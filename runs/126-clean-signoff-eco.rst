==============================================================
Run 126: clean make signoff with the ECO, stopped at the ECO
==============================================================

``make signoff`` ran from an empty build folder in a fresh clone of commit
9d38b20, in one invocation from 21:08 to 22:12 (64 minutes). It rebuilt
release 1.0, whose tile and top DEF files are byte-identical to those of run
123, signed off the tile, and then built the ECO of the top:

.. code-block:: text

   SIGNOFF PASS cps_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   detailed route: 708 violations
   after mending: 737 violations
   [ERROR RCX-0577] 287 faults of the layout; no parasitics are kept.
   make[1]: *** [eco/eco.mk:117: build/eco/final.done] Error 2

The ECO of this commit still compared cones on 256 random patterns, and its
one bounded call of the router left far more violations than the working
build's four calls had (96, run 125). The final stage's extraction refused
the layout, so ``make signoff`` stopped before the ECO top's sign-off, flat
timing and the project's checks.

The cone script of commit 425e841, with 4,096 patterns, routes clean in the
working build (run 125, second layout), but no clean ``make signoff`` of a
commit that holds it was made in this session.
