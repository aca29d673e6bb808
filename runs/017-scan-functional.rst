====================================================
Run 017: functional mode with the scan inputs moving
====================================================

The top's functional constraints waive setup from every scan_in bit and to
every scan_out bit. The scan chains exist only in the routed netlists, so the
waiver was checked there. ``make check-scan-functional`` ran the testbench's
sweeps run on the routed top with the routed tile in its four instances, the
SRAM models and the platform's cell models, with no timing. The netlists were
those in the build at commit 1d1a6fd, with the top routed again after that
commit's RTL change. scan_en was held at 0, and every scan_in bit took a new
random bit in every cycle of its chain's clock, clk for bits 0 to 3 and 5 to
20 and ring_clk for bit 4. The sweeps run is the shortest one whose phases are
not all zero, with 4,096 non-zero words in colour 0 and black colours 1 and 2.

Every phase word matched the model. Each scan output also followed the last
flop of its chain, as the stitch reports of both levels name it, in every
cycle.

.. code-block:: text

   SCAN-FUNCTIONAL PASS: 60843 cycles, 614629 scan_in toggles, scan_en high 0 cycles, 12288 phase words compared (4096 non-zero), 0 errors
   scan_out[0]    4497 toggles, non-inverting  pass
   scan_out[4]       0 toggles, non-inverting  pass
   scan_out[5]    2230 toggles, non-inverting  pass

``make check-scan-functional-bad`` repeats the run with scan_en at 1 for 4
cycles once 1,024 phase words have been taken. The results of both runs are
compared in the table below.

==============================  ==============  ==================================
Figure                          scan_en at 0    scan_en at 1 for 4 cycles
==============================  ==============  ==================================
Cycles                          60,843          45,448 (error limit)
scan_in toggles                 614,629         458,640
Phase words compared            12,288          1,046
Mismatches                      0               from beat 1025 of colour 0 on
Result                          PASS            FAIL
==============================  ==============  ==================================

The first wrong word was the one after the shift, and the run stopped at the
bench's error limit.

.. code-block:: text

   ERROR at cycle 45428 (45428500): phase mismatch frame 0 colour 0 beat 1025 (row 32, columns 4..7): got 0000000000 expected b5dde74c91

In a trial a single cycle of shift at the same point hung the design, and
the watchdog ended the run at 400,000 cycles, so the bad input uses 4 cycles.
A copy of the list of last flops with chains 1 and 2 exchanged failed the scan
output check on both chains. An earlier run of the previous top netlist
against the regenerated vectors failed at the first phase word of colour 0,
as it must. Each run took under 30 s on 4 cores, compilation included.

The scan outputs of the ring chain (bit 4) and of chain 3 of every tile (bits
8, 12, 16 and 20) did not toggle in this run, because their last flops held
one value, so for them the check shows only that the output equals that value.

Not checked: other runs and start states on the routed netlists, other scan_in
sequences, and timing. A simulation shows the waiver for this run only, not
for every state.
