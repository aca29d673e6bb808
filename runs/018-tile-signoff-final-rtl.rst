===============================================
Run 018: tile signed off again on the final RTL
===============================================

The tile's RTL and layout did not change with the over-relaxation at level 3
(run 300), but its bench runs inside the top's RTL, so its whole sign-off was
run again. This is the tile part of the clean ``make signoff`` of commit
dbae182, started from an empty build folder in a fresh clone. The tile was
synthesized and laid out again, and its DEF is byte-identical to that of run
015. Its GDS differs only in the dates of the file's header.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 288 s
   PASS  bench        15 of 15 items passed, 984 s
   PASS  coverage     3 of 3 items passed, 1131 s
   PASS  drc          3 of 3 items passed, 1488 s
   PASS  ir           2 of 2 items passed, 1762 s
   PASS  mutants      2 of 2 items passed, 1807 s
   PASS  rtl          7 of 7 items passed, 1969 s
   SIGNOFF PASS cps_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures against run 015 are listed below.

==============================  ===========  ===========
Figure                          Run 015      Run 018
==============================  ===========  ===========
Setup slack, sign-off (SS)      +23.3 ps     +23.3 ps
Hold slack, sign-off (FF)       +10.0 ps     +10.0 ps
Setup slack, shift (SS)         +4,803 ps    +4,803 ps
Power (workload)                56.39 mW     56.42 mW
Static drop                     0.57%        0.57%
Lines, branches                 99.6, 99.5%  99.8, 99.7%
Mutants, all and control        90%, 85%     90%, 85%
Synthesized cells               46,607       46,607
Die                             26,952 um²   26,952 um²
==============================  ===========  ===========

The power and coverage move because the bench's runs changed (the corner
case of run nvc16 and the REG1 read-back of run reset_ring). The sign-off
took 33 minutes at ``-j 10`` while other jobs shared the host.
