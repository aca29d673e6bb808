==================================================
Run 022: tile of release 1.3.1, early pr\_ beats
==================================================

Release 1.3 lost a pr\_ beat that the tile took while it was idle, at or
before the edge that took PROLONG: the port register of the pr\_ queue sat
behind the prolongation clock gate, which was shut, while pr_ready stayed 1
(review row J5). The tile's RTL is otherwise that of release 1.3, and the
tile was laid out again from synthesis with the flow, floorplan and grid of
run 021.

Layouts
=======

The first mend added pr_valid to the gate's enable. Its routed tile missed
setup by 79.7 ps in the flow's final report, on the path from the pr_valid
port to the gate's enable: the port's budget of 670 ps leaves too little
before a gate that is clocked about 240 ps ahead of the registers.

.. code-block:: text

   Startpoint: pr_valid (input port clocked by clk)
   Endpoint: u_prolong_gate.u_icg (rising clock gating-check end-point clocked by clk)
                      670.0 1009.5 ^ input external delay
                       97.3 1097.3   clock network delay (propagated)
                      -66.4 1001.0   library setup time
                             -79.7   slack (VIOLATED)

The second mend, which is the release, moves the pr\_ port register (pr_valid
with pr_ready, and pr_data, 41 flops) onto the free clock. A beat that it holds
opens the gate for the next edge, which puts the beat into the queue, so the
enable comes from a register and has no path from a port. The flow's final
report then read setup +19.5 ps and hold +13.1 ps.

Sign-off
========

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
          drop/VDD 0.21729 % (at most 1), 1.52 mV at clkbuf_leaf_58_clk
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS cps_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tile against release 1.3 (run 021) is given below. The record check
compares with release 1.3's recorded figures, and every figure lies within
its 2%.

================================  ==============  ==============
Figure                            Run 021         Run 022
================================  ==============  ==============
power_mw                          30.81           30.97
workload_energy_nj                7,458.6         7,498.0
static drop, VDD and VSS          0.23%, 0.22%    0.22%, 0.21%
setup, SS                         +24.2 ps        +20.8 ps
hold, FF                          +9.6 ps         +10.7 ps
scan shift setup, SS              +4,743 ps       +4,765 ps
skew (sign-off)                   25.9 ps         22.5 ps
hold buffers                      4,657           4,558
placed cells                      50,620          52,066
SLVT share (placed)               6.3%            8.8%
synthesized cells                 41,413          41,264
wire length                       388,026 um      387,109 um
================================  ==============  ==============

Power rose by 0.16 mW, of which the 41 flops on the free clock take a small
part; the rest is the new placement. The mutant check drew the same four
survivors as before (17, 18, 101 and 103), with 93.3% of all and 90% of
control logic caught.

.. image:: img/cps_tile_route.png

.. image:: img/cps_tile_clock.png
