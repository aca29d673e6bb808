===================================================
Run 122: clean make signoff, top SIGNOFF OPEN on ir
===================================================

``make signoff`` ran from an empty build folder in a fresh clone of commit
dbae182. It synthesized and laid out both levels, signed off the tile (run
018), built the top and its inputs, and then ran the top's sign-off beside
the project's checks. The top's DEF is byte-identical to that of run 121 in
the working build, and the tile's to that of run 015. The steps took the
times below, with other jobs sharing the host.

==============================================  ========  ===========
Step                                            Start     Minutes
==============================================  ========  ===========
Tile, synthesis to GDS                          09:31     4
Tile sign-off (-j 10)                           09:35     33
Top, synthesis to GDS, tile views               10:08     5
Top sign-off (-j 10), project checks beside it  10:14     42
==============================================  ========  ===========

The whole run took 85 minutes. The earlier ``make signoff`` ran the top's
sign-off at ``-j 4`` and the checks after it, and its clean run in the
previous session was stopped for time before the top's sign-off ended.

1 First top sign-off
====================

The top's first run ended SIGNOFF FAIL on two checks. Commit dbae182 had
removed the ir row from the pending list, after a run of the working build
without the bench (made to judge the layout early) had passed ir: without
the bench's activity the sign-off command counts the tiles at no power, and
it read 1.67% on VDD and 1.55% on VSS on the top's own cells. A whole run
counts each tile with the power of its own sign-off and draws it at one node
at the tile's centre again:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 900 s
           fail drop/VDD: 5.8786 % (at most 2), 41.1 mV at u_tile_ne (671.361, 51.141)
           fail drop/VSS: 5.9347 % (at most 2), 41.5 mV at u_tile_se (400.881, 50.757)
   FAIL  record       20 of 21 items passed, 0 s
           fail wire_length_um: 8.0237e+05, recorded as 8.2693e+05 (within 1.65e+04)
   SIGNOFF FAIL cps_top (not signed off): 27 passed; failed: ir, record; not applicable: lock, frozen, antenna, rebuilt, faults

The ir row was restored with its 'tool:' reason (commit e32617c), and the
record failed only because ``runs/signoff.csv`` still held the figures of
run 119. Every other check passed.

2 Second top sign-off
=====================

The top's sign-off was run again in the same clone at commit e32617c, with
``SIGNOFF_FLAGS=--record`` so that ``runs/signoff.csv`` took the figures of
this layout, and ``SIGNOFF_JOBS=12``. It took 36 minutes and ended SIGNOFF
OPEN with ir alone open:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 738 s
   PASS  lvs          7 of 7 items passed, 918 s
   PASS  mutants      2 of 2 items passed, 954 s
   PASS  rtl          7 of 7 items passed, 1720 s
   PASS  drc          3 of 3 items passed, 2116 s
   SIGNOFF OPEN cps_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The tile's slack and bench figures were renewed in ``runs/signoff.csv`` the
same way, with a run of its bench and slack checks only. The top's figures
against run 119 are listed below.

==============================  ===========  ===========
Figure                          Run 119      Run 122
==============================  ===========  ===========
Setup slack, sign-off (SS)      +22.7 ps     +23.1 ps
Hold slack, sign-off (FF)       +12.8 ps     +12.5 ps
Setup slack, shift (SS)         +258 ps      +218.0 ps
Power with four tiles           286.8 mW     287.35 mW
Frame cycles                    1,842,438    1,872,582
Lines, branches                 99.6, 99.5%  100, 100%
Mutants, all and control        96.7%, 85%   96.7%, 85%
Synthesized cells               47,339       47,935
Cells of all levels             233,259      233,859
Wire length                     826,934 um   802,368 um
==============================  ===========  ===========

Four mutants survive at the top. Three are answered in the test plan. The
fourth holds ``!pass_start`` at 1 in the pass_running term of
cps_coarse_ctrl and has neither an answer nor a test yet.

3 Project checks
================

The checks that ran beside the top's first sign-off all passed, and each
failed on its bad input as it must:

.. code-block:: text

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

Flat timing is run 204. The top's scan chains hold 2,877 flops each in the
core and 200 in the ring chain, and the tile's 2,962, 2,962, 2,962 and
2,960.

.. image:: img/cps_top_route.png
   :width: 600
