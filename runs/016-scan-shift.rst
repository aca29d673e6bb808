==============================================
Run 016: scan shift through every routed chain
==============================================

The scan shift check (``make check-scan-shift``) simulated the routed
netlists of run 015 (tile) and run 114 (top) in the four-state simulator,
with the platform's cell models and no timing. Each chain was flushed with
zeros and then shifted a pattern of its own, and every bit at the scan
outputs was compared.

.. code-block:: text

   chain 0  layout  2962 flops, non-inverting  detected  2962, non-inverting  pass
   chain 3  layout  2960 flops, non-inverting  detected  2960, non-inverting  pass
   SCAN-SHIFT PASS: 4 chains, 9078 shift edges at 10.0 ns
   chain 4  layout   200 flops, non-inverting  detected   200, non-inverting  pass
   chain 20  layout  2960 flops, non-inverting  detected  2960, non-inverting  pass
   SCAN-SHIFT PASS: 21 chains, 9078 shift edges at 10.0 ns

=========  ======  ==============================  ======
Level      Chains  Flops                           Result
=========  ======  ==============================  ======
cps_tile   4       11,846                          pass
cps_top    21      11,568 at the top, 4 x 11,846   pass
=========  ======  ==============================  ======

The check was seen to fail once on a bad input: with scan_in[0] and
scan_in[1] of the tile swapped in a copy of the netlist, chains 0 and 1
failed at the ninth pattern bit (``make check-scan-shift-bad``).

Not checked: capture, and the shift at speed, which the shift mode's timing
covers.
