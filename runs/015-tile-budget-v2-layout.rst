============================================
Run 015: tile laid out against port budget 2
============================================

The tile was rebuilt from a clean build folder on the frozen RTL, with the
tile SDC of port budget version 2 from synthesis on (46,607 synthesized
cells, die 258.606 x 104.220 um), and the sign-off command judged the routed
tile in full. Its configuration now runs all twelve bench runs, and the
workload run holds color_cycles and vcycle_cycles to the figures of the
specification.

Every check passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 518 s
   PASS  ir           2 of 2 items passed, 1780 s
   PASS  drc          3 of 3 items passed, 2042 s
   PASS  gatesim      24 of 24 items passed, 2624 s
   PASS  rtl          7 of 7 items passed, 2707 s
   PASS  mutants      2 of 2 items passed, 2779 s
   SIGNOFF PASS cps_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

==============================  ===========  ===========
Figure                          Run 014      Run 015
==============================  ===========  ===========
Setup slack, sign-off (SS)      +21.8 ps     +23.3 ps
Hold slack, sign-off (FF)       +7.5 ps      +10.0 ps
Setup slack, shift (SS)         +4,805 ps    +4,803 ps
Port register skew, SS          8.9 ps       7.1 ps
IR drop, VDD                    0.57%        0.57%
Power (top's workload)          56.32 mW     56.39 mW
Placed cells                    54,320       54,786
Mutants, all modules            83.3%        90.0%
Mutants, control logic          85%          85%
gatesim                         pass         pass (12 runs)
==============================  ===========  ===========

The figures stayed within 2% of ``runs/signoff.csv``, so the record check
passed without a new recording.

Not checked in this run: flat timing with the top, which run 203 covers.
