==========================================
Run 019: tile of release 1.2, clock gated
==========================================

The tile was built again from the RTL of release 1.2: every bank behind a
gate enabled by its ce, the lanes, the restriction and the prolongation behind
unit gates, and synthesis turning load enables into gates of its own
(:doc:`../doc/power`, section 3). Floorplan, pins, banks and grid are those of
release 1.1. Four layouts were made on the way, each judged at global route
or by the sign-off command's slack check before the next.

The first global route, with synthesis gating enables of four bits or more
(996 gates), missed setup by 34.0 ps. Every failing path started at the rst_n
port: the reset reaches the enable of each unit gate and of every inferred
gate whose registers have a synchronous reset, and those gates' clocks lead
the registers' by 120 to 262 ps, while the port's budget is 600 ps after the
mean register clock.

.. code-block:: text

   -34.0   slack rst_n (input port clocked by clk) -> u_prolong_gate.u_icg
   -28.8   slack rst_n (input port clocked by clk) -> u_halo.u_hx_pending_gate.u_icg
    -8.8   slack rst_n (input port clocked by clk) -> clockgate$_918

The logic behind the input port registers now takes its reset through one
register (:doc:`../doc/tile`, section 14). A first version that moved the
port registers too lost the clear command in the first cycle after the top's
reset and hung every bench run; with the port registers on the port's reset
all twelve runs pass. Global route then met setup (+0.9 ps).

With sixteen bits or more (447 gates, 5,394 bits, which the top needed, run
130) the routed tile missed setup on the ld\_ input paths: the tree's stage
had put up to seven hold buffers on each, on estimated wires, and sign-off
read -11.5 ps. The routed repair now takes the hold buffers out of paths
short of the setup margin and repairs hold and setup again on the extracted
wires. That layout signed off setup at +2.1 ps. The outline had meanwhile been
derived anew from the smaller netlist (254.016 x 102.330 um), below the
specification's outline goal; it is now held at the frozen 258.606 x 104.220
um. The last layout, with the outline frozen and the routed repair aiming at
20 ps, is the one signed off.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS cps_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The tile against release 1.1 (run 129) is given below. Power is the sign-off
power group's on the workload at TT, summed by ``scripts/power_by_unit.py``.

================================  ==============  ==============
Figure                            Release 1.1     Release 1.2
================================  ==============  ==============
power_mw                          56.42           31.09
SRAMs, fixed (8 x 3 mW)           24.00           24.00
SRAMs, Liberty energy             22.62           3.27
flops                             6.23            1.65
clock gates                       0.003           0.023
buffers and inverters             3.25            1.88
of which clock tree               2.86            1.52
other logic                       0.32            0.28
leakage (within the rows above)   1.13            1.14
workload_energy_nj                13,659.7        7,527.3
clock gates                       7               466
flops behind a gate               6,880 (58.1%)   11,083 (93.2%)
clock-tree buffers                304             846
insertion delay, mean (SS)        247.6 ps        293.2 ps
skew (sign-off)                   17.5 ps         17.7 ps
hold buffers                      2,792           7,221
setup, SS                         +23.3 ps        +6.2 ps
hold, FF                          +10.0 ps        +12.7 ps
synthesized cells                 46,607          41,413
SLVT share (synthesis)            6.4%            5.8%
die                               258.606 x       258.606 x
                                  104.220 um      104.220 um
================================  ==============  ==============

The gated tree is deeper and holds twice as many hold buffers, because its
longer unshared clock paths take more of the 5% derate. The hold buffers draw
0.04 mW. Setup at SS is down to +6.2 ps from +23.3 ps.

Not checked in this run: the gating of the inferred gates on the netlist (the
gating check counts the RTL's gates, :doc:`../doc/verification`, section 13).

The worst clock-gating checks of the signed-off layout, from its final
report, are these:

.. code-block:: text

   clockgate$_422/ENA (ICGx1_ASAP7_75t_R) 1110.58 1086.35   24.24 (MET)     setup, SS
   clockgate$_426/ENA (ICGx1_ASAP7_75t_R)  148.88  215.30   66.42 (MET)     hold, FF

.. image:: img/cps_tile_route.png

.. image:: img/cps_tile_clock.png
