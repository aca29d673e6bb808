=============================================
Run 131: top of release 1.2 with flat margins
=============================================

The top was built again from the RTL of release 1.2 on the floorplan, grid,
channels and bumps of release 1.0, with the tile of run 020 and an ECO stage
that leaves its ports the margins that flat timing takes (run 206):

- Output port paths under 30 ps of setup (``ECO_PORT_SETUP_MARGIN``) and any
  path under 5 ps (``ECO_SETUP_FLOOR``) take a faster flavor or the next
  larger cell, from the endpoint back, each kept where the endpoint gains and
  hold through the cell stays at the margin.
- Hold left under the margin is taken by slower flavors and then by delay
  buffers on the hold path's own pins, where every path through them keeps
  5 ps of setup. The ECO's hold margin is 8 ps (5 before).
- The ports' own buffers keep their flavor: with the new tile a chain output
  ran straight into a port buffer, which the SLVT swap of the chain outputs
  tried to change and stopped on (dont_touch).

Synthesis read the new tile's budget views, so the top's netlist differs from
run 130's (41,325 cells against 41,492). The layout was built and signed off
by the clean ``make signoff`` of commit 4e3c320 in a fresh clone, one
invocation of 99 minutes (5,963 s, exit 0) that also ran every project check
and its bad input; its DEF is identical to that of the working build.

.. code-block:: text

   chain-output buffers of the tiles swapped to SLVT: 72
   before  setup     0.4 ps (SS)  hold    11.6 ps (FF)  slew violations 0  capacitance violations 0
   output port paths under 30 ps: 1
   paths under 5 ps: 2
   setup: _45777_ INVx1_ASAP7_75t_SL to INVx2_ASAP7_75t_SL for ph_valid
   setup: hold33069 HB1xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_L for u_phase.fill[2]$_DFF_P_/D
   after   setup     8.7 ps (SS)  hold    12.2 ps (FF)  slew violations 0  capacitance violations 0

The whole sign-off run of the top ends open on its ir row alone:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.2397 % (at most 2), 22.7 mV at u_tile_ne (671.361, 51.141) [open: tool: ...]
           fail drop/VSS: 3.2699 % (at most 2), 22.9 mV at u_tile_se (400.881, 50.757) [open: tool: ...]
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF OPEN cps_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The top against release 1.1 (run 129, the ECO top) and the first layout of
release 1.2 (run 130) is given below. Power is the sign-off power group's on
the workload at TT, with each tile at its own run's power, summed by
``scripts/power_by_unit.py``.

================================  ==============  ==============  ==============
Figure                            Release 1.1     Run 130         Run 131
================================  ==============  ==============  ==============
power_mw, with the four tiles     287.45          167.32          167.41
four tiles                        225.69          124.37          124.37
top's own cells and SRAMs         61.76           42.95           43.04
SRAMs, fixed (9 + 9 + 5 + 2 mW)   25.00           25.00           25.00
SRAMs, Liberty energy             11.57           2.25            2.25
flops                             14.78           6.63            6.64
clock gates                       none            0.43            0.43
buffers and inverters             8.60            7.35            7.42
of which clock tree               6.55            5.62            5.73
other logic                       1.81            1.29            1.30
workload_energy_nj                69,592          40,508          40,531
clock gates                       none            518             518
flops behind a gate               none            11,419 of       11,419 of
                                                  11,782 (96.9%)  11,782 (96.9%)
clock-tree buffers                383             1,131           1,137
insertion delay (SS), range       446 to 549 ps   523 to 665 ps   509 to 674 ps
insertion delay, mean (SS)        508.5 ps        602.4 ps        585.4 ps
skew (sign-off)                   27.3 ps         43.2 ps         79.3 ps
hold buffers                      2,432           6,506           5,416
setup, SS                         +20.5 ps        +1.3 ps         +17.8 ps
hold, FF                          +12.5 ps        +6.2 ps         +12.2 ps
shift setup, SS                   +214.1 ps       +258.0 ps       +260.2 ps
synthesized cells                 51,618          41,492          41,325
placed cells                      not kept        not kept        55,240
SLVT share (placed)               13.8%           11.4%           10.0%
frame                             1,872,582       1,872,582       1,872,582
die (bounding box)                801.9 x 251.1   801.9 x 251.1   801.9 x 251.1
================================  ==============  ==============  ==============

Setup at SS is back to +17.8 ps from +1.3 ps, and hold at FF to +12.2 ps. The
sign-off skew, the spread of the mean arrivals that the check compares, rose
to 79.3 ps; the clocks check passed.

The worst clock-gating checks of the signed-off layout, from its final
report, are these:

.. code-block:: text

   clockgate$_509/ENA (ICGx1_ASAP7_75t_R) 1313.31 1296.60   16.72 (MET)     setup, SS
   clockgate$_23/ENA (ICGx1_ASAP7_75t_R)  335.43  405.11   69.67 (MET)      hold, FF

``make check-tile-feed-ir``, which stands in for the ir check, passes at
1.431% in all and 0.636% in the top's grid under every tile placement. Its
timer clocks every register and SRAM, so it draws each tile at 49.5 mW and the
top's own cells at 66.6 mW, more than sign-off's 31.09 and 43.04 mW. The
level-3 SRAM reads 2.113% at the worst point of its pins (2.12% in run 130,
2.11% in release 1.1), above the top's 2.0%, on that overstated load.

.. code-block:: text

   TILE-FEED-IR PASS: 1.431% in all (at most 3%), 0.636% in the top's grid (at most 2%), worst at u_tile_se VDD
   top's own cells, all drawing: VDD 2.113% at u_coarse.u_level3.u_macro, VSS 1.845% at u_coarse.u_level1_black.u_macro

``make handoff`` built the views of this layout and of run 020 from commit
b359751 (the flow of 4e3c320 with the plain-SDC check's bad input mended),
with the sign-off reports of the clean run beside the same DEFs. Its
plain-SDC timing in OpenROAD matched sign-off on every check, and its bad
input failed as it must. The router's own timer read the top's worst setup
path, ph_ready to u_phase.fill[2], at +8.3 ps against sign-off's +17.8 ps;
its figures are listed for comparison only.

.. code-block:: text

   cps_top   func   slow     setup  17.825    17.825    +0.000      8.318     -9.507      same  ph_ready -> u_phase.fill[2]$_DFF_P_
   SDC-TIMING PASS: 24 figures within 1 ps of sign-off, same worst paths
   FAIL  cps_tile func slow setup: -25.692 ps against 13.460 ps at sign-off, -39.152 ps   (bad input)

.. image:: img/cps_top_route.png

.. image:: img/cps_top_clock.png
