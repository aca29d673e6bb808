==================================================
Run 132: top of release 1.3, denser M7 and M6 pins
==================================================

Release 1.3 brings the top's static drop at the tiles under its 2.0% budget
by the grid alone (:doc:`../doc/floorplan`, section 8.12). The top's M7
straps run at 5.4 um in place of 10.8 um, over the whole L, and the tiles of
run 021 bring 20 M6 supply pins a rail at the same pitch. The top was laid
out again from its floorplan on the new tile views, with its RTL, netlist,
outline, channels, pins and bumps unchanged.

Layouts
=======

The first layout kept the ECO stage of release 1.2. Its whole sign-off was
not run. A run of the slack, electrical, clocks, power and ir checks passed,
but it drew the tiles at no power, because the tile's own run that it reads
had been started again in the same build and was not finished; its drop,
1.03% on VDD and 0.98% on VSS at the top's own cells and SRAMs, is therefore
not the release's. Its route stage put in 4,589 buffers and resized 3,412
cells to take the worst setup end from +7.7 to +9.5 ps, against none in
release 1.2, and sign-off read setup at +10.0 ps and hold at +14.0 ps. Flat
timing found the rs_ready input of u_tile_nw 10.8 ps over its inside budget
(run 207).

The ECO stage then took three changes (runs 207 and 132):

- The driver of every net whose edge at a tile input is slower than 80 ps at
  SS takes the next larger cell, up to three times (``ECO_TILE_INPUT_SLEW``).
- Tile input paths under 30 ps take faster or larger cells, as the output
  ports do (``ECO_PORT_SETUP_MARGIN``).
- The port constraints are read after the stage's first extraction, so that
  the reference register of the port delays is chosen on the wires, as
  sign-off chooses it. The stage reports do the same.

=====================================  ===========  ==========  ===========
Layout                                 Setup, SS    Hold, FF    Skew
=====================================  ===========  ==========  ===========
run 131 (release 1.2)                  +17.8 ps     +12.2 ps    79.3 ps
new grid, ECO of release 1.2           +10.0 ps     +14.0 ps    not run
and tile inputs sized up for slew,     +9.6 ps      +12.3 ps    50.1 ps
tile built again (run 021, second)
on the tile of release 1.3, with the   +13.6 ps     +10.2 ps    44.4 ps
ECO's tile input margin and reading
(release 1.3)
=====================================  ===========  ==========  ===========

These figures come from the sign-off command's slack and clocks checks. In
the last layout the route stage resized 561 cells and put in 3,428 hold
buffers (333 and 3,291 in release 1.2). The
order in which the ECO stage reads its constraints changed nothing in the
last layout: it read setup at +2.2 ps before its repairs either way.

Release
=======

The last layout was built and signed off by the clean ``make signoff`` of
release 1.3, commit 7bf4499, in a fresh clone, in one invocation (88 minutes, 5,271 s, exit 0); its DEF is
identical to that of the working build.

.. code-block:: text

   PASS  ir           2 of 2 items passed
         drop/VDD 1.1954 % (at most 2), 8.37 mV at u_tile_nw (130.407, 171.363)
         drop/VSS 1.075 % (at most 2), 7.52 mV at u_tile_se (400.881, 53.457)
   PASS  slack        36 of 36 items passed
   PASS  goals        4 of 4 items passed
   figures: ... power_mw=166.42 period_ns=1 setup_slack_ns=0.013578 hold_slack_ns=0.010172 ...
   SIGNOFF PASS cps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top against release 1.2 (run 131) is given below.

================================  ==============  ==============
Figure                            Run 131         Run 132
================================  ==============  ==============
static drop, VDD (sign-off)       3.24%           1.20%
static drop, VSS (sign-off)       3.27%           1.07%
power_mw, with the four tiles     167.41          166.42
own power                         43.04           43.18
workload_energy_nj                40,531          40,289
setup, SS                         +17.8 ps        +13.6 ps
hold, FF                          +12.2 ps        +10.2 ps
scan shift setup, SS              +260.2 ps       +124.9 ps
skew (sign-off)                   79.3 ps         44.4 ps
insertion delay, mean (SS)        585.4 ps        607.5 ps
hold buffers                      5,416           5,876
placed cells                      55,240          56,676
SLVT share (placed)               10.0%           12.3%
M7 resources at global route      2,774,754       2,363,903
gcell edges over capacity         2,304           170
synthesized cells                 41,325          41,357
wire length                       850,151 um      926,363 um
================================  ==============  ==============

The drop at the tiles fell from 3.24% to 1.20%, under the 2.0% budget, and
the ir check passes. Setup at SS, hold at FF and scan shift setup each have
less in hand than in release 1.2, and all are met. The skew fell from 79.3
to 44.4 ps on the new placement and route. The gates of spread registers
behind the skew of release 1.2 are still there (review row H1). The hold
buffers rose by 460. The
wire length rose by 9%, which the record check of the first clean run
caught against the figures of release 1.2 (section Record below).

Record
======

A first clean ``make signoff`` of commit f59b2d7 built the same layouts and
passed every check of both levels but one: the top's record check found its
wire length 9% over the figure recorded for release 1.2.

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
         fail wire_length_um: 9.2636e+05, recorded as 8.5015e+05 (within 1.7e+04)
   SIGNOFF FAIL cps_top (not signed off): 29 passed; failed: record

The drop check (``make check-tile-feed-ir``) stopped too: at the M7 pitch of
5.4 um it laid a strap over u_tile_nw that lies before the top's first M7
pair. Both levels' figures were then recorded with ``--record`` on the same
layouts. The top's power was recorded from a run on the first clean build,
because in the working build the top's power check drew the tiles at no
power (43.18 mW): its tile report was that of the clean build, whose tile GDS
differs in its bytes from the working build's. With the drop check mended,
the release is the clean run of commit 7bf4499 (88 minutes, 5,271 s, exit 0).

.. image:: img/cps_top_route.png

.. image:: img/cps_top_clock.png

.. image:: img/cps_top_ir_132.png
