=========================================
Run 130: top of release 1.2, clock gated
=========================================

The top was built again from the RTL of release 1.2 on the floorplan, grid,
channels and bumps of release 1.0, with the tile of run 019. Its four SRAMs
sit behind gates enabled by their ce, the coarse levels, the top's lane, the
halo relay, the loader and the phase integrator behind unit gates, and
synthesis gates the load enables. The SRAMs behind their gates stay on them
through the tree build, which before held the SRAM clock pins off and hung
them on register leaves.

With synthesis gating enables of four bits or more, the top took 1,401 gates
and 1,831 clock buffers and missed setup by 80.4 ps after the tree (-90.0 ps
at global route). Inside one gate's tree the launch and capture clocks of the
coarse operators came apart by about 100 ps, and enables from the sequencer
reached gates placed 186 ps ahead of their registers.

.. code-block:: text

   [INFO CTS-0901]  Latency 266.2 - 623.7 ps, skew 357.4 ps, largest slew at a register 33.0 ps
   [WARNING CTS-0927] clk reaches a clock gate or divider 291.6 ps before its last register.
   -84.8   slack 733.2 546.8 u_vseq.step[0]$_DFFE_PP_ -> clockgate$_32

Three trials from the same placement decided the width. The tree builder's
gate cloning changed nothing. Without synthesis gates the tree met setup at
-2.2 ps, and with sixteen bits or more (509 gates over 7,858 of the 8,166
bits) at +3.3 ps, routed to +16.1 ps. Sixteen bits became the setting of both
levels (:doc:`../doc/power`, section 3.2).

The first flat timing of the gated layouts (run 205) left the chain output of
u_tile_ne 15.4 ps outside its shift budget, on a 700 um path that no
functional repair sees. The ECO stage now puts the 66 buffers on the tiles'
chain outputs in SLVT, and takes hold that its repair leaves (u_phase.fill[3]
at -1.0 ps from the ph_ready port) by slower flavors of three cells.

.. code-block:: text

   chain-output buffers of the tiles swapped to SLVT: 66
   before  setup     8.7 ps (SS)  hold    -1.0 ps (FF)  slew violations 0  capacitance violations 0
   after   setup    14.2 ps (SS)  hold     3.4 ps (FF)  slew violations 0  capacitance violations 0

The whole sign-off run of the top ends open on its ir row alone, whose
figures fall with the tiles' power:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.2394 % (at most 2), 22.7 mV at u_tile_ne (671.361, 51.141) [open: tool: ...]
   PASS  goals        4 of 4 items passed
   SIGNOFF OPEN cps_top (not signed off): 28 passed; open: ir

The top against release 1.1 (run 129, the ECO top) is given below. Power is
the sign-off power group's on the workload at TT, with each tile at its own
run's power.

================================  ==============  ==============
Figure                            Release 1.1     Release 1.2
================================  ==============  ==============
power_mw, with the four tiles     287.45          167.32
four tiles                        225.69          124.37
top's own cells and SRAMs         61.76           42.95
SRAMs, fixed (9 + 9 + 5 + 2 mW)   25.00           25.00
SRAMs, Liberty energy             11.57           2.25
flops                             14.78           6.63
clock gates                       none            0.43
buffers and inverters             8.60            7.35
of which clock tree               6.55            5.62
other logic                       1.81            1.29
workload_energy_nj                69,592          40,508
clock gates                       none            518
flops behind a gate               none            11,419 of 11,782 (96.9%)
clock-tree buffers                383             1,131
insertion delay (SS), range       446 to 549 ps   523 to 665 ps
skew (sign-off)                   27.3 ps         43.2 ps
setup, SS                         +20.5 ps        +1.3 ps
hold, FF                          +12.5 ps        +6.2 ps
shift setup, SS                   +214.1 ps       +258.0 ps
synthesized cells                 51,618          41,492
SLVT share (placed)               13.8%           11.4%
frame                             1,872,582       1,872,582
die (bounding box)                801.9 x 251.1   801.9 x 251.1
================================  ==============  ==============

Setup at SS is down to +1.3 ps, which leaves no margin. The coarse operators'
paths end near 1,000 ps of logic, and the gated trees spread their clocks
wider than the free tree did.

The worst clock-gating checks of the signed-off layout, from its final
report, are these:

.. code-block:: text

   clockgate$_24/ENA (ICGx1_ASAP7_75t_R) 1392.42 1377.33   15.08 (MET)      setup, SS
   clockgate$_25/ENA (ICGx1_ASAP7_75t_R)  350.71  422.89   72.18 (MET)      hold, FF

``make check-tile-feed-ir``, which stands in for the ir check, passes at
1.433% in all and 0.638% in the top's grid under every tile placement (1.366%
and 0.738% in release 1.1). The timer that it uses clocks every register and
SRAM, so it draws each tile at 49.5 mW and the top's own cells at 66.6 mW,
more than sign-off's 31.09 and 42.95 mW. The level-3 SRAM reads 2.12% at the
worst point of its pins (2.11% in release 1.1), above the top's 2.0%, on that
overstated load.

.. code-block:: text

   TILE-FEED-IR PASS: 1.433% in all (at most 3%), 0.638% in the top's grid (at most 2%), worst at u_tile_se VDD
   top's own cells, all drawing: VDD 2.121% at u_coarse.u_level3.u_macro, VSS 1.833% at u_coarse.u_level1_black.u_macro

.. image:: img/cps_top_route.png

.. image:: img/cps_top_clock.png
