========================================
Run 009: hold repair on the routed tile
========================================

After detailed routing, the routed wires are now extracted, hold is repaired
once more to the 10 ps margin, and the new cells are placed and routed in an
incremental round (``flow/cps_tile/route_repair.tcl``). On this run's RTL
(42,695 synthesized cells, 10,670 registers, die 250.938 x 101.250 um) the
repair found 8 endpoints under the margin, resized 7 cells and added 6 hold
buffers. The incremental route ended with no violation.

.. code-block:: text

   setup wns ps (SS)            17.2
   setup tns ps (SS)             0.0
   hold wns ps (FF)              9.2
   hold tns ps (FF)              0.0

   cmd_op[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  165.36  174.55    9.19 (MET)
   load_group[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  161.16  170.94    9.77 (MET)

The views for the top were written from this routed tile, one session a
corner, with the extracted parasitics of the final stage. The clock pin of
the slow view now loads the top with the tree's root buffer alone (about
2.7 fF), where the placed view of run 005 carried the whole clock net
(4,474 fF).

===========================  ===========  ===========
Figure                       Run 008      Run 009
===========================  ===========  ===========
Setup WNS (SS, extracted)    +11.2 ps     +17.2 ps
Hold WNS (FF, extracted)     +0.1 ps      +9.2 ps
Router violations            0            0
Placed cells                 57,738       49,914
Clock cells                  335          284
SLVT share                   8.0%         9.7%
Die                          262.980 x    250.938 x
                             105.840 um   101.250 um
===========================  ===========  ===========

Not checked in this run: the sign-off checks. The equivalence check was not
run on this netlist, because the RTL changed again before it could be.
