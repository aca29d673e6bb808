========================================
Run 203: flat timing of runs 015 and 115
========================================

``make flat-timing`` timed the routed tile of run 015 under its four
instances and the routed top of run 115, with each level's extracted
parasitics, in both modes at both corners. No port bit of any instance broke
port budget version 2 on either side:

.. code-block:: text

   FLAT PASS func_fast
   FLAT PASS func_slow
   FLAT PASS shift_fast
   FLAT PASS shift_slow

=================  ==========  ==========  =====================
Mode and corner    Setup WNS   Hold WNS    Port bits over budget
=================  ==========  ==========  =====================
func, SS           +15.7 ps    +18.9 ps    0
func, FF           +181.5 ps   +8.6 ps     0
shift, SS          +285.6 ps   +18.9 ps    0
shift, FF          +547.0 ps   +8.6 ps     0
=================  ==========  ==========  =====================

The mean clock arrival at the four tiles spreads over 5.5 ps at SS and
3.9 ps at FF. Run 202 had broken version 2 on 4 setup and 81 hold bits, and
run 113 on 11 and 37, all on the top's side. The flat reports are in
``build/flat/`` of the build that made them.
