======================================================
Run 109: loader in the band and the first sign-off run
======================================================

Run 109 built the top in the project's own build folder, from the RTL of
commit 5470a8c, on the views of the routed tile of that time (258.714 x 104.22
um). In these
views the hy pins of the tile lie between 126.1 and 139.6 um, and the scan
pins spread to 244.3 um, 11 um nearer the channel mouth than before. The
flow is that of run 108. Timing is at SS for setup and FF for hold.

Cause
=====

In the first pass the route check left 1,483 tracks over capacity in the
last 60 um of the NW-SW channel, and the flow's global routing 2,572 gcell
edges. The line x = 250 um now crossed 561 nets, 39 more than in run
106, and the density load bus to SE and NE was the largest group that did not
belong to NW and SW::

    [INFO GRT-9011] Tightest area (230.3, 103.7) (232.6, 106.0) um: 116% of
    what detailed routing can fill; 0.7% of the die is above 100%.
       57  ? ne.ld nw.ld se.ld sw.ld u_loader

The repair after detailed routing then met setup by its own reading, while
the final extraction missed it::

    final | ... | 16.431 | 0.0 | 0 | u_coarse.u_lane.g_root\[6\]...
    u_phase.prod_low[2][20]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1462.49 1473.08  -10.59 (VIOLATED)

On the same final database, the extraction held in a session gave +53.6 ps,
and the SPEF written from it gave -10.6 ps. A setup margin of 25 ps in the
repair changed the final figure only to -9.3 ps.

Fix
===

- The loader stands in a region at the west end of the band (section 8.4 of
  the floorplan). Its buses run over NW on M7 and along the band, and leave
  the channel mouth.
- The repair after routing reads the extraction back from a SPEF file, as
  sign-off does, with 10 ps of setup margin.

The passes are compared below.

=================================  ========  =========  ========  ======
Pass                               WNS (ps)  Hold (ps)  Overflow  Cells
=================================  ========  =========  ========  ======
Flow of run 108                    +4.0      +6.2       2,572     71,381
Loader in the band                 -10.6     +5.2       105       70,644
Repair margin 25 ps                -9.3      +2.8       105       not kept
Repair on the SPEF, margin 10 ps   +25.4     +12.6      105       71,912
=================================  ========  =========  ========  ======

Overflow counts the gcell edges over the adjusted capacity after the flow's
global routing, and every one of them had free tracks. The route check on the
placed top gave 58. Detailed routing ended with no violation in every pass.

Sign-off
========

The sign-off command's timing and layout groups ran on this database. The
functional mode was timed at all three corners, with parasitics extracted by
the command::

    func/SS  setup +0.0233 ns  u_phase.ph_data[33]$_DFFE_PP_/D
    func/FF  hold  +0.0131 ns  u_ring.u_chain.chain[0][12]$_DFFE_PP_/D
    func/SS  output setup +0.0749 ns  ph_data[21]

The items are listed below.

============  =======  =====================================================
Item          Result   Note
============  =======  =====================================================
placement     PASS     4 of 4
grid          PASS     7 of 7
antenna       N/A      the kit has no antenna rules
power, ir     ERROR    the workload failed on the final netlist
timing        ERROR    the timer crashed in shift mode at every corner
============  =======  =====================================================

Both errors came from a change of the tile during the run. New tile views
were written 2 minutes after it started, and the tile RTL was committed 9
minutes after, with pr_data narrowed to 40 bits and the hx message to 29.
The shift sessions read the new views, in which 24 pr_data pins of the
database have no Liberty port, and the timer stopped in its search for
register clock pins (signal 11 in FindRegClkPins). The workload simulated this
netlist with the new tile RTL and gave wrong phases from the first beat::

    ERROR at cycle 41838 (41838500): phase mismatch frame 0 colour 0 beat 0
    (row 0, columns 0..3): got e6368dbd8e expected fabebfafeb

Open
====

DRC and LVS were not run. The tile views held still through the layout (the
checksums of the LEF, the three Liberty views and the GDS matched before and
after), and changed during the sign-off run. Run 110 rebuilds the top on the
new RTL and views. The top's synthesized netlist had 58,881 cells against the
specification's ceiling of 35,200.
