=========================================
Run 004: synthesis aims inside the period
=========================================

Synthesis times the netlist with plain flops, but every flop becomes an SDFH
scan flop after the floorplan. In run 003 the worst ends were SDFH D pins with
a setup time of 42 ps, against about 29 ps for the DFFHQN that synthesis had
timed, and the scan multiplexer adds load on each D net. Synthesis now aims
20 ps inside the 1000 ps period to leave room for the swap
(``tools/synth.tcl``). It reported 62,879 cells, 15,118 registers, 22 ps of
estimated slack and 6.7% SLVT, with 0.1% more cell area than run 003.

.. code-block:: text

   worst slack max -22.6
   tns max -307.4
   worst slack min 16.9

The setup repair after placement had much less to do (24,175 cells resized,
950 buffers inserted, 366 removed), and 33 ends still miss. The worst paths
are listed below, worst first (g_lane[n] stands for g_two_lanes.g_lane[n]).

=====  ================================================  ==================================  ==========
Slack  From                                              To                                  Cells
=====  ================================================  ==================================  ==========
-22.6  u_restrict.g_point[1].r1_b[2]                     u_restrict.g_point[1].r2_ab_hl[20]  29 (12 FA)
-19.5  u_restrict.g_point[1].r1_b[2]                     u_restrict.g_point[1].r2_ab_ll[21]  29 (14 FA)
-18.8  g_colour[0].g_bank[1].u_ram.u_macro (bank read)   u_prolong.e_next[30][19]            20 (7 FA)
-17.0  g_colour[0].g_bank[1].u_ram.u_macro (bank read)   u_prolong.e_next[30][13]            19 (8 FA)
-12.5  st_ne[0][0] (tile, lane input)                    g_lane[1].u_lane.s1_dd[4]           24 (6 FA)
-12.4  st_s[1][1] (tile, lane input)                     u_restrict.g_point[1].r1_b[20]      26 (10 FA)
-10.9  g_lane[0].u_lane.g_root[6].g_bits.remainder[0]    g_lane[0].u_lane.g_root[7].root[0]  30 (11 FA)
=====  ================================================  ==================================  ==========

For the RTL work: the partial products of the residual multiplier in
cps_restrict (stage r1 to r2) are still the deepest logic; cps_prolong forms
e_next straight from a bank read, behind a 240 ps bank clock-to-output that
carries the 10% derate of its typical-only view; the lane's first stage (the
neighbour differences from the stage registers st_*) and its last root stage
miss by 11 to 13 ps. A register on the bank read data in cps_prolong and one
more cut in the r1 to r2 multiplier would clear all of them.

===========================  ===========  ===========
Figure                       Run 003      Run 004
===========================  ===========  ===========
WNS                          -57.5 ps     -22.6 ps
TNS                          -2,162 ps    -307 ps
Failing ends                 121          33
Hold (ideal clocks, SS)      16.5 ps      16.9 ps
Synthesized cells            62,418       62,871
Placed cells                 70,493       71,423
SLVT share, placed           10.4%        11.8%
Utilization                  53.6%        53.9%
Global route overflow        13 gcells    1 gcell
===========================  ===========  ===========

The placed netlist was proved equal to the RTL (scan_en held low, scan
outputs left out), and the floorplan check passed with four chains of 3,778 to
3,780 flops. The whole layout part of CI (synthesis to placement, flow checks,
floorplan checks, the expected failure on the wrong settings file and the
equivalence check) took 80 s from an empty build folder.

The synthesized tile still has 62,871 cells against the specification's
ceiling of 50,000, which fails the size check at sign-off until the RTL
shrinks.

Not checked in this run: the clock tree, hold at FF, routing, DRC, the power
grid drop and the shift mode's hold.
