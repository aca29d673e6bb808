=====================================
Run 005: new lane and halo buffer RTL
=====================================

The flow of run 004 was run again, unchanged, on the RTL after edits to
cps_lane and cps_halo_buffer. Synthesis gave 63,515 cells and 15,280
registers (162 more than run 004). The outline grew to 282.474 x 113.670 um,
the four chains to 3,820 flops each, and the flow checks, the floorplan check
and the equivalence check all passed. Placed timing fell back:

.. code-block:: text

   worst slack max -113.3
   tns max -2627.8
   worst slack min 15.5

The new worst ends are the hy_out_data port registers and u_prolong.e_next.
Both start at a bank read. The worst path leaves bank
g_colour[0].g_bank[1] (240 ps clock to output, with its 10% derate), crosses
about 150 um of wire from the bank row to the logic under the north edge
(30.5 fF on the first net, 157 ps on one inverter), and then passes 20 cells
of correction arithmetic before the port register:

.. code-block:: text

   239.8  239.8 ^ g_colour[0].g_bank[1].u_ram.u_macro/rd_out[12] (fakeram_256x64)
    58.5  298.3 v rebuffer10197/Y (INVx2_ASAP7_75t_SL)
   157.1  455.4 ^ rebuffer10198/Y (INVx2_ASAP7_75t_SL)
    ...
    51.4 1041.1 ^ _105490_/Y (AO332x1_ASAP7_75t_L)
     0.0 1041.1 ^ hy_out_data[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

No flow setting closes this. The bank read data must be registered in the
prolongation unit before the correction sum, so that neither the sum nor the
halo output port register sits behind a bank read and a 150 um wire. That is
an RTL change, left to the tile's RTL work.

===========================  ===========  ===========
Figure                       Run 004      Run 005
===========================  ===========  ===========
WNS                          -22.6 ps     -113.3 ps
TNS                          -307 ps      -2,628 ps
Failing ends                 33           40 or more
Synthesized cells            62,871       63,515
Placed cells                 71,423       69,937
SLVT share, placed           11.8%        11.2%
Die                          280.4 x      282.5 x
                             112.9 um     113.7 um
===========================  ===========  ===========

Not checked in this run: global route overflow, the clock tree, hold at FF,
routing, DRC and the power grid drop. The floorplan document keeps the
figures of run 004 until the RTL settles.
