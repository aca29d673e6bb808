=================================================
Run 020: tile of release 1.2 with flat margins
=================================================

The tile of run 019 was laid out again from the same netlist, floorplan and
tree, with a routed repair that leaves the input port paths the setup that
flat timing takes from them (run 206):

- Hold buffers come out of input port paths short of 45 ps of setup
  (``TILE_INPUT_SETUP_MARGIN``), as they already did from any path short of
  the 20 ps setup margin.
- Hold repair pads only the ends that miss the 10 ps margin. Padding also
  the ends that met it narrowly (2,400) had turned two buffers on each
  pr_data path into delay cells.
- Cells of the paths left under 10 ps take the next faster flavor, from the
  endpoint back, where hold at their output keeps the margin
  (``TILE_SETUP_FLOOR``). Without this step the restriction's 44-bit sum, a
  ripple of eighteen full adders, ended at -0.2 ps in the flow's timing and
  in flat timing; 25 cells changed.

.. code-block:: text

   Hold buffers on paths short of setup: 156
   [INFO RSZ-0032] Inserted 61 hold buffers.
   Cells on the last setup paths in a faster flavor: 25

The layout was built and signed off by a clean ``make signoff`` of commit
4e3c320 in a fresh clone, in one invocation; its DEF is identical to that of
the working build.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        3 of 3 items passed
   figures: ... power_mw=31.094 period_ns=1 setup_slack_ns=0.01346 hold_slack_ns=0.008227 ...
   SIGNOFF PASS cps_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tile against release 1.1 (run 129) and the first layout of release 1.2
(run 019) is given below. Power is the sign-off power group's on the
workload at TT, summed by ``scripts/power_by_unit.py``.

================================  ==============  ==============  ==============
Figure                            Release 1.1     Run 019         Run 020
================================  ==============  ==============  ==============
power_mw                          56.42           31.09           31.09
SRAMs, fixed (8 x 3 mW)           24.00           24.00           24.00
SRAMs, Liberty energy             22.62           3.27            3.27
flops                             6.23            1.65            1.65
clock gates                       0.003           0.023           0.023
buffers and inverters             3.25            1.88            1.88
of which clock tree               2.86            1.52            1.52
other logic                       0.32            0.28            0.28
leakage (within the rows above)   1.13            1.14            1.14
workload_energy_nj                13,659.7        7,527.3         7,527.8
clock gates                       7               466             466
flops behind a gate               6,880 (58.1%)   11,083 (93.2%)  11,083 (93.2%)
clock-tree buffers                304             846             846
insertion delay, mean (SS)        247.6 ps        293.2 ps        293.2 ps
skew (sign-off)                   17.5 ps         17.7 ps         17.8 ps
hold buffers                      2,792           7,221           4,348
placed cells                      not kept        55,388          52,592
setup, SS                         +23.3 ps        +6.2 ps         +13.5 ps
hold, FF                          +10.0 ps        +12.7 ps        +8.2 ps
synthesized cells                 46,607          41,413          41,413
SLVT share (synthesis)            6.4%            5.8%            5.8%
SLVT share (placed)               not kept        9.3%            9.9%
die                               258.606 x       258.606 x       258.606 x
                                  104.220 um      104.220 um      104.220 um
================================  ==============  ==============  ==============

The hold buffers fell by 2,873 and the placed cells by 2,796; they drew
0.04 mW, so power stays at 31.09 mW. Setup at SS rose from +6.2 to +13.5 ps.
Hold at FF fell from +12.7 to +8.2 ps: the repair no longer pads ends that
meet its 10 ps margin, and routing its changes took the last ends under it.
Flat timing, which reads hold inside a block 4 to 6 ps worse than the block
alone, met hold at +10.1 ps with this tile (run 206).

The worst clock-gating checks of the signed-off layout, from its final
report, are these:

.. code-block:: text

   clockgate$_422/ENA (ICGx1_ASAP7_75t_R) 1110.58 1086.30   24.28 (MET)     setup, SS
   clockgate$_426/ENA (ICGx1_ASAP7_75t_R)  148.88  215.27   66.39 (MET)     hold, FF

.. image:: img/cps_tile_route.png

.. image:: img/cps_tile_clock.png
