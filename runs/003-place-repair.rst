======================================
Run 003: setup repair on the placement
======================================

A setup repair on placement parasitics now follows the placement's slew and
load repair (``flow/cps_tile/repair_place.tcl``). It may size, buffer, swap
threshold voltages and rebuild logic, but it copies no register. It resized
17,402 cells, inserted 4,118 buffers, removed 2,405 and added 0.8% of cell
area.

.. code-block:: text

   worst slack max -57.5
   tns max -2161.8
   worst slack min 16.5

The remaining misses are logic depth, not wire. Every one of the ten worst
paths runs through 23 to 31 cells, 8 to 21 of them full adders or majority
gates, on nets of 2 fF or less. They are named below by unit and pipeline
stage for the RTL work, worst first (g_lane[n] stands for
g_two_lanes.g_lane[n]). Each needs one more pipeline cut or a
shorter carry chain (the RTL guideline is about 20 levels or one 40-bit adder).

=====  =================================  ====================================  ==========
Slack  From                               To                                    Cells
=====  =================================  ====================================  ==========
-57.5  u_restrict.g_point[1].r1_a[12]     u_restrict.g_point[1].r2_ab_hl[21]    25 (13 FA)
-56.5  u_restrict.g_point[0].r2_ab_lh[1]  u_restrict.g_point[0].r3_ab[43]       28 (16 FA)
-47.2  st_rho[1][6] (tile, lane input)    g_lane[1].u_lane.s1_product_high[25]  23 (8 FA)
-46.0  g_lane[0].u_lane.s2_dd_ll[2]       g_lane[0].u_lane.s3_radicand[35]      31 (16 FA)
-44.2  u_restrict.g_point[0].r1_b[2]      u_restrict.g_point[0].r2_ab_ll[21]    25 (12 FA)
-40.6  st_e[0][0] (tile, lane input)      g_lane[0].u_lane.s1_sum[21]           28 (21 FA)
-36.3  u_restrict.g_point[1].r1_d[1]      u_restrict.g_point[1].r2_dd_ll[21]    25 (10 FA)
-36.3  g_lane[1].u_lane.s1_dd[3]          g_lane[1].u_lane.s2_dd_hl[15]         24 (12 FA)
-32.9  u_prolong.mean_word[0]             u_prolong.sum_correction[0][16]       27 (8 FA)
=====  =================================  ====================================  ==========

By unit: the residual multiplier of cps_restrict (stages r1 to r2, partial
products, and r2 to r3, their sum) holds the worst 14 ends; cps_lane stage 1
(the t product and the neighbour sums) and stage 3 (the radicand sum) follow;
the squarer split of stage 2 and the correction sum of cps_prolong miss by 25
to 36 ps. 121 ends miss in all.

===========================  ===========  ===========
Figure                       Run 002      Run 003
===========================  ===========  ===========
WNS                          -160.6 ps    -57.5 ps
TNS                          -22,314 ps   -2,162 ps
Failing ends                 not counted  121
Hold (ideal clocks, SS)      16.5 ps      16.5 ps
Placed cells                 not counted  70,493
SLVT share, placed           6.1% synth   10.4%
Utilization                  53.2%        53.6%
Global route overflow        not run      13 gcells
===========================  ===========  ===========

The placed netlist was proved equal to the RTL (scan_en held low, scan
outputs left out). The floorplan check passed: 53.6% utilization, banks in
four facing pairs, no cell in a bank halo, every pin on its edge, four chains
of 3,778 to 3,780 flops, layers M1 to M6. The early sign-off run on this DEF
passed lock, placement (taps), constrained and exceptions, and failed sdc
only because the sign-off configuration of the tile has no port entries yet
(and on an early derate on the bank checks, since removed from the SDC). With
the port budget of section 5 of the floorplan added in a scratch copy of the
configuration, all five checks passed.

The synthesized tile has 62,418 cells against the specification's ceiling of
50,000 (twice the 25,000 estimate). The registers sit mostly in the halo
buffers (5,160), cps_prolong (3,878), the two lanes (about 2,100) and
cps_restrict (1,600). This fails the size check at sign-off unless the RTL
shrinks.

Not checked in this run: the clock tree, hold at FF, routing, DRC, the power
grid drop and the shift mode's hold.
