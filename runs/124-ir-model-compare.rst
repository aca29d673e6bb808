===============================================================
Run 124: the whole-chip drop model against the sign-off command
===============================================================

In run 120 the whole-chip model of ``make check-tile-feed-ir`` read 2.12% on
VDD at the level-3 SRAM (u_coarse.u_level3.u_macro) with the tiles idle,
while the sign-off command read 1.67% at the same SRAM. This run finds the
cause. Both read the routed top of run 121 and the routed tile of run 015.

Sign-off command
================

The command's ir check was run again with the power check alone beside it
(signoff 1.6d). Such a run has no verdict of the tile's own level, so it
counts each tile at what the tile's Liberty states, which is no power. The
top's own cells and SRAMs draw 61.66 mW on the bench workload, and the check
passes with the items below:

.. code-block:: text

   PASS  power        4 of 4 items passed, 513 s
   PASS  ir           2 of 2 items passed, 882 s
           note: static, with ideal supplies: VDD at the 1344 points of power.sources; VSS at the 1008 points of power.sources
   drop/VDD: 1.6664 % (at most 2), 11.7 mV at u_coarse.u_level3.u_macro (314.09, 154.176)
   drop/VSS: 1.5483 % (at most 2), 10.8 mV at u_coarse.u_level3.u_macro (314.09, 153.792)

The command notes that nothing fails under the pending ir row, but only
because the tiles draw nothing here. Its solver script is that of the earlier
whole runs of 1.6d but for the powers and the run folder, so a whole run,
which counts each tile with the 56.4 mW of its own run, still draws that at
one node at the tile's centre (runs 122 and 123).

Cause
=====

Loads, sources, layer resistances and supply were made equal one at a time.
The layer resistances were already the same in both: the kit's 1.268, 0.832,
0.654, 0.487, 0.463, 0.380 and 0.401 ohm per square on M1 to M7, M7's value
on M8 and M9, and 17.2, 11.8, 8.2 and 6.3 ohm per cut on V1 to V3, V4 and V5,
V6 and V7, and V8. Both feed 0.7 V. The drop at the level-3 SRAM after each
step is listed below, each step changing one thing from the step above.

====  ===================================  ===============  ======  ======
Step  Change                               Solver           VDD     VSS
====  ===================================  ===============  ======  ======
1     whole-chip model as in run 120       router           2.114%  1.527%
2     the command's power of each cell     router           2.111%  1.523%
3     the command's 2,352 source squares   router           2.111%  1.523%
4     the command's database and script,   router           2.111%  1.523%
      tiles as abstracts
5     the same script                      OpenROAD PDNSim  1.666%  1.548%
====  ===================================  ===============  ======  ======

Step 5 is the sign-off command's own solve, to the digit. Loads, sources and
the tiles' own grids move the figure by 0.004 percentage point at most, and
the whole difference lies in the solver. Solved by OpenROAD's PDNSim, which
the sign-off command runs, the whole-chip model on its own inputs reads
1.669% on VDD and 1.553% on VSS at the same SRAM, within 0.005 percentage
point of the command.

The two solvers load a macro in different ways, as the SPICE decks that each
writes of the VDD network show. The router spreads the level-3 SRAM's
6.90 mA evenly over 1,932 nodes along its 28 M4 VDD rails and reports the
worst of them. The deck solved by ngspice gives 14.774 mV at the east end of
a rail (322.281, 160.704), where the router reports 14.775 mV, and 11.09 mV
(1.584%) on the mean of the 1,932 nodes. PDNSim draws the whole current at
one node at the SRAM's centre, joined by 1 mOhm to the middle of each of the
28 rails (x = 314.090 um), and reports that node. The joins tie the rails
together at their middles. The same construction joins u_tile_ne's node at
(671.361, 51.141) to the middle of each of its ten M6 VDD pins, which is the
single node of the pending ir item.

To show that this accounts for the whole difference, each of the four SRAMs
in the router's own network was drawn as PDNSim draws it, at one node tied by
1 mOhm to the middle of each rail, and the deck was solved again by ngspice.
The drops are listed below, VDD first and VSS second.

=============  ================  ================  ================
SRAM           Router, worst     Drawn as PDNSim   Sign-off command
               point             draws it
=============  ================  ================  ================
level3         2.111%, 1.523%    1.652%, 1.476%    1.666%, 1.548%
level2         1.558%, 1.701%    0.951%, 0.916%    0.993%, 0.956%
level1_red     1.898%, 1.788%    1.562%, 0.998%    1.616%, 1.004%
level1_black   1.106%, 1.840%    0.970%, 0.932%    1.022%, 0.935%
=============  ================  ================  ================

With the load drawn alike the router's network agrees with the command
within 0.072 percentage point at every SRAM and on both rails. On the
standard cells the two solvers differ by -0.21 to +0.32 percentage point per
cell, with a median within 0.005.

Result
======

The whole-chip model is not wrong, so it is kept and its figures stand. Its figure for an
SRAM is the worst point of the SRAM's supply pins, with the current spread
along them, while the command's figure is that of a node that ties the
middles of the pins together. The report of the check now names the instance
where each figure of the top's own cells is read and states how an SRAM is
read:

.. code-block:: text

   verdict takes the larger of it and the sum. An SRAM reads at the worst point of its supply pins.
   top's own cells, tiles idle: VDD 2.114% at u_coarse.u_level3.u_macro, VSS 1.836% at u_coarse.u_level1_black.u_macro
   top's own cells, all drawing: VDD 2.115% at u_coarse.u_level3.u_macro, VSS 1.836% at u_coarse.u_level1_black.u_macro
   TILE-FEED-IR PASS: 1.366% in all (at most 3%), 0.738% in the top's grid (at most 2%), worst at u_tile_se VDD

The check before and after the change is compared below. No figure moved.

=====================================  =====================  =====================
Figure                                 Before                 After
=====================================  =====================  =====================
In all, worst placement                1.366% (u_tile_se)     1.366% (u_tile_se)
In the top's grid, worst placement     0.738% (u_tile_se)     0.738% (u_tile_se)
Whole chip, worst placement            1.127% (u_tile_ne)     1.127% (u_tile_ne)
Top's own cells, tiles idle, VDD       2.114%                 2.114% at level3
Top's own cells, tiles idle, VSS       1.836%                 1.836% at level1_black
=====================================  =====================  =====================

With ten times the tile's power the check still fails (16.18% in all, 7.80%
in the top's grid). A whole-chip result without the instance column stops
the report (``no instance of the worst drop``).

The whole chip with every tile drawing was also solved by PDNSim, as a
cross-check of the figures under the tiles. PDNSim reads lower than the
router under every placement, as listed below (VDD first, VSS second), so
the router's figures are the bound.

=========  ==============  ==============
Placement  Router          PDNSim
=========  ==============  ==============
u_tile_ne  0.994%, 1.127%  0.905%, 0.970%
u_tile_nw  0.957%, 0.815%  0.803%, 0.742%
u_tile_se  0.969%, 1.061%  0.882%, 0.820%
u_tile_sw  0.953%, 1.084%  0.801%, 0.868%
=========  ==============  ==============

Not covered
===========

At the worst point of its pins the level-3 SRAM sees 2.11% on VDD, above the
top's 2.0%, and the command's one-node figure for it is 1.67%. The fakeram
abstracts give only their M4 rails, so neither figure is the drop inside the
SRAM, and the check does not judge the top's own cells. No whole sign-off
run was made, so the tile's one-node figure of 1.6d is that of runs 122 and
123. The cell powers follow one activity for each level, not the workload,
in the project's own runs. Package and bump resistance, dynamic drop and
current density are not checked.
