======================================
Run 007: blockages over channel mouths
======================================

Each bank pair's pin channel now has a partial placement blockage of 40%
over its mouth during global placement (``flow/cps_tile/macros.tcl``). The
blockages are removed after global placement, because the legalizer refuses
the taps under them. The RTL had changed again (52,081 cells, 12,170
registers, die 265.032 x 106.920 um).

No mouth was congested any more. The first pass overflowed on 3,072 gcell
edges instead of 6,784, and one edge in the read-out logic stayed one track
over the derated capacity:

.. code-block:: text

   comment: capacity:21 usage:22 congestion:1
   bbox = (212.0400, 27.9300) - (212.6100, 28.5000) on Layer -

The global router stops its rounds once every edge that is still over has
free tracks left, so this edge does not block detailed routing. Such single
edges moved from place to place between runs 007 and 010 as the RTL changed.
Detailed routing was therefore started from here on, with the remaining
edges read from ``grt/overflow.txt`` before each route.

===========================  ===========  ===========
Figure                       Run 006      Run 007
===========================  ===========  ===========
Gcell edges over, final      2            1
Setup WNS at global route    -2.2 ps      +8.9 ps
Setup TNS at global route    -2.3 ps      0 ps
Hold WNS at FF               +10.3 ps     +9.2 ps
Placed cells                 64,240       59,975
SLVT share                   12.5%        8.5%
===========================  ===========  ===========

Not checked in this run: detailed routing, DRC and the sign-off checks.
