============================================
Run 021: tile of release 1.3, denser M6 pins
============================================

The sign-off command's drop at the tiles lay mostly in the tile's own M6
supply pins (:doc:`../doc/floorplan`, section 8.12). Release 1.3 lays the
tile's M6 straps, which are its supply pins, at 5.4 um in place of 10.8 um,
with the same width and offset, so that each rail has 20 pins. The RTL,
netlist, outline, pins and floorplan are those of release 1.2, and the tile
was laid out again from its floorplan.

Layouts
=======

The first layout kept the flow of release 1.2. Sign-off read its hold at FF
at +6.4 ps, under release 1.2's +8.2 ps, on the hx_in_data port paths, which
the flow's own timing read at +10.3 ps.

.. code-block:: text

   0.0064 Startpoint: hx_in_data[1] (input port clocked by clk) Endpoint: hx_data[1]$_DFF_P_
          clock network delay 161.6 ps (reference u_prolong.e_slot[1177]$_DFF_P_/CLK)

The port delays count from the register nearest the mean clock arrival. The
routing stage still used the register that the tree stage had chosen on
estimated wires (u_prolong.write_data[59]), because the flow writes the
constraints of each stage with the reference fixed. The routed repair now
reads the constraints again on the extracted wires, so that its repairs meet
every port against both references (second layout). Sign-off then read
+8.1 ps: the repair pads hold to its margin before the incremental route of
its own cells, and nothing repairs hold after that route. The routed repair
now pads to 13 ps (``TILE_ROUTE_HOLD_MARGIN``), and the block margin of
10 ps stays for the other steps (third layout).

=====================================  ===========  ==========  ============
Layout                                 Setup, SS    Hold, FF    Hold buffers
=====================================  ===========  ==========  ============
run 020 (release 1.2)                  +13.5 ps     +8.2 ps     4,348
new grid, flow of release 1.2          +13.8 ps     +6.4 ps     not kept
and the constraints read again after   +24.2 ps     +8.1 ps     not kept
routing
and hold padded to 13 ps before the    +24.2 ps     +9.6 ps     4,657
incremental route (release 1.3)
=====================================  ===========  ==========  ============

The figures of the first two layouts come from the sign-off command's slack
check alone (``--only slack,electrical``); the first layout also ran most of
a whole run, which was stopped after its power and ir checks had passed
(0.23% and 0.22%).

Release
=======

The third layout was built and signed off by a clean ``make signoff`` of
commit 7bf4499 in a fresh clone, in one invocation; its DEF is identical to
that of the working build.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   figures: ... power_mw=30.808 period_ns=1 setup_slack_ns=0.024198 hold_slack_ns=0.009624 ...
   SIGNOFF PASS cps_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tile against release 1.2 (run 020) is given below.

================================  ==============  ==============
Figure                            Run 020         Run 021
================================  ==============  ==============
power_mw                          31.09           30.81
workload_energy_nj                7,527.8         7,458.6
static drop, VDD and VSS          0.33%, 0.33%    0.23%, 0.22%
setup, SS                         +13.5 ps        +24.2 ps
hold, FF                          +8.2 ps         +9.6 ps
scan shift setup, SS              +4,789 ps       +4,743 ps
skew (sign-off)                   17.8 ps         25.9 ps
insertion delay, mean (SS)        293.2 ps        292.7 ps
hold buffers                      4,348           4,657
placed cells                      52,592          50,620
SLVT share (placed)               9.9%            6.3%
M6 resources at global route      455,616         417,196
M6 usage at global route          34.0%           34.2%
synthesized cells                 41,413          41,413
================================  ==============  ==============

The drop inside the tile, from its M6 pins, fell from 0.33% to 0.23%, since
M5 and M6 now meet at twice as many crossings. Hold at FF rose to +9.6 ps,
above release 1.2's +8.2 ps and still under the flow's 10 ps margin. Setup
rose to +24.2 ps. The hold buffers rose by 309, from the 13 ps padding, and
the placed cells fell by 1,972 with fewer repairs for setup. The skew rose
from 17.8 to 25.9 ps on the new placement, within the clocks check.

.. image:: img/cps_tile_route.png

.. image:: img/cps_tile_clock.png
