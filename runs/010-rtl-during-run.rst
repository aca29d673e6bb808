=====================================
Run 010: RTL changed during the build
=====================================

The flow of run 009 was run again, to GDS, on the RTL of that moment
(46,635 synthesized cells, die 258.606 x 104.220 um). Layout and timing were
clean:

.. code-block:: text

   setup wns ps (SS)            23.0
   hold wns ps (FF)              9.8

Two gcell edges stayed one track over after the global route's repairs, and
detailed routing ended with no violation. The post-route hold repair found 6
endpoints under the margin and added 24 hold buffers.

The equivalence check of the placed netlist then ran for 13 minutes and ended
inconclusive, with 1,211 registers unpaired. Four tile RTL files had changed
one minute after synthesis read them, so the check compared the netlist with
newer RTL. The first build of run 011 met the same fate, with a verdict of
not equivalent at the bank inputs, after three RTL files changed during its
check. The layout was discarded, and the views of run 010 were replaced
by those of run 011. A netlist must be checked against the RTL that it was
synthesized from, so a sign-off run starts only from a build in which
synthesis, layout and the equivalence check saw the same RTL.

===========================  ===========  ============
Figure                       Run 009      Run 010
===========================  ===========  ============
Setup WNS (SS, extracted)    +17.2 ps     +23.0 ps
Hold WNS (FF, extracted)     +9.2 ps      +9.8 ps
Gcell edges over, final      1            2
Router violations            0            0
Placed cells                 49,914       56,575
Equivalence                  not run      inconclusive
===========================  ===========  ============

Not checked in this run: the sign-off checks.
