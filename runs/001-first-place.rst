====================================
Run 001: first placement of the tile
====================================

The tile was synthesized at full size (LANES = 2, eight banks) and taken
through floorplan, scan swap, chain stitching and global and detailed
placement with the flow's stock placement steps. Timing was read at SS with
the functional constraints (scan_en low, 5% derates, 10% on the banks, 30 ps
setup uncertainty) on placement parasitics, with ideal clocks.

Synthesis reported 63,378 cells, 15,361 of them registers, and met the clock
by its own estimate with 2 ps to spare. After placement the worst path missed
by 188 ps. The flow check also failed:

.. code-block:: text

   worst slack max -188.4
   tns max -21787.9

The constraint check listed 22 unconstrained endpoints, among them
``g_two_lanes.g_lane[0].u_lane.s1_level[0]$_DFF_P_/D`` and
``u_restrict.g_point[0].r1_d[21]$_DFF_P_/D``.

Two causes were found. The 22 endpoints are registers that hold a constant
(the lane's level input is 0 in the tile, and some product bits are always
zero). Synthesis had been told to keep every register, so their D pins were
tied and untimed. Secondly, the floorplan step removed every buffer that
synthesis had built, and placement repairs only slew and load. The worst path
shows the result, a 22-pin net driven by one AO32x2 and one INVx2:

.. code-block:: text

   22   13.6   72.7   77.8  499.3 v _090405_/Y (AO32x2_ASAP7_75t_L)
   22   13.8   84.5   53.0  552.3 ^ _090406_/Y (INVx2_ASAP7_75t_SL)

The fix for run 002 was to let synthesis drop constant registers (the
register policy still keeps every other register under its name) and to keep
the synthesis buffers through the floorplan.

A global route of this placement, run apart from the flow, showed no
overflow and 26.6% of the tracks in use, so congestion plays no part.

===========================  ===========  ===========
Figure                       Run 001      Run 002
===========================  ===========  ===========
WNS                          -188.4 ps    -160.6 ps
TNS                          -21,788 ps   -22,314 ps
Unconstrained endpoints      22           0
Registers                    15,361       15,118
===========================  ===========  ===========

Not checked in this run: the clock tree, hold at FF, routing and DRC.
