==========================================
Run 204: flat timing of runs 018 and 122
==========================================

``make flat-timing`` in the clean ``make signoff`` of commit dbae182 timed
the routed tile of run 018 under its four instances and the routed top of
runs 121 and 122 (the same DEF), with each level's extracted parasitics, in
both modes at both corners. No port bit of any instance breaks port budget
version 2 on either side:

.. code-block:: text

   FLAT PASS func_fast
   FLAT PASS func_slow
   FLAT PASS shift_fast
   FLAT PASS shift_slow

=================  ==========  ==========  =====================
Mode and corner    Setup WNS   Hold WNS    Port bits over budget
=================  ==========  ==========  =====================
func, SS           +15.9 ps    +18.9 ps    0
func, FF           +182.5 ps   +8.6 ps     0
shift, SS          +221.9 ps   +18.9 ps    0
shift, FF          +522.3 ps   +8.6 ps     0
=================  ==========  ==========  =====================

Against run 203 the functional figures moved by at most 1 ps. The shift
setup slack at SS fell from +285.6 ps to +221.9 ps, because the top's scan
chains were stitched again on the new placement. The slowest functional
port group at SS is the tile's ``pr_`` output with 131.9 ps of slack against
its budget. The mean clock arrival at the four tiles spreads over 18.7 ps
at SS (493.4 to 512.1 ps), against 5.5 ps in run 203, because the top's clock
tree was built again on the new placement. Version 2 was not reopened.
