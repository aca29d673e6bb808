=======================================
Run 002: constant registers and buffers
=======================================

Synthesis now drops registers that hold a constant, and the floorplan step
keeps the synthesis buffer trees. Synthesis gave 62,426 cells, 15,118 of them
registers, and 6.1% SLVT. The flow check passed with no unconstrained
endpoint.

The worst slack improved by 28 ps, but the miss stayed large and the total
grew slightly, because the stock placement steps still repair only slew and
load. The worst ends were spread over the restriction unit, the lanes and the
prolongation unit, 40 of the first 40 reported ends violated:

.. code-block:: text

   u_restrict.g_point[1].r2_ab_lh[21]$_DFF_P_/D  927.53 1088.10 -160.57 (VIOLATED)
   g_two_lanes.g_lane[1].u_lane.s2_dd_hl[15]$_DFF_P_/D  926.87 1085.24 -158.37 (VIOLATED)
   u_prolong.sum_correction[1][19]$_DFF_P_/D  937.24 1086.29 -149.05 (VIOLATED)

The gap between the synthesis estimate (met) and placement (-160 ps) is
larger than the scan swap (about 18 ps a path) and the wires explain. The
stock flow leaves setup repair to after the clock tree, so the placed timing
showed sizing work that was not yet done rather than what the RTL must change.
The fix for run 003 was a setup repair after the placement's own repair step,
on placement parasitics, with registers kept as they are.

===========================  ===========  ===========
Figure                       Run 002      Run 003
===========================  ===========  ===========
WNS                          -160.6 ps    -57.5 ps
TNS                          -22,314 ps   -2,162 ps
Placed cells                 not counted  70,493
SLVT share, placed           not counted  10.4%
===========================  ===========  ===========

Not checked in this run: global route overflow, the clock tree, hold at FF,
routing and DRC.
