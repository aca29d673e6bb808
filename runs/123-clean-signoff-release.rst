=================================================
Run 123: clean make signoff of the release commit
=================================================

``make signoff`` ran once more from an empty build folder in a fresh clone of
commit 7a02219, in one invocation from 12:44 to 14:06 (82 minutes). Both
levels rebuilt to the DEF files of runs 018 and 122, byte for byte. The
verdicts and the project's checks:

.. code-block:: text

   SIGNOFF PASS cps_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cps_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   FLAT PASS func_fast
   FLAT PASS func_slow
   FLAT PASS shift_fast
   FLAT PASS shift_slow
   TARGETS PASS
   TILE-FEED-IR PASS: 1.366% in all (at most 3%), 0.738% in the top's grid (at most 2%), worst at u_tile_se VDD
   RESET-X PASS
   COARSE-MEAN PASS
   SCAN-SHIFT PASS: 4 chains, 9078 shift edges at 10.0 ns
   SCAN-SHIFT PASS: 21 chains, 9078 shift edges at 10.0 ns
   SCAN-FUNCTIONAL PASS: 60843 cycles, 614629 scan_in toggles, scan_en high 0 cycles, 12288 phase words compared (4096 non-zero), 0 errors

The top's record check passed against ``runs/signoff.csv`` as written by run
122, and each project check also failed on its bad input. ``make handoff``
on the build of run 122 at the same commit wrote the hand-off folder with a
manifest of 122 lines, the tile marked as signed off and the top as SIGNOFF
OPEN.
