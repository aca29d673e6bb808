=================================
Run 008: first routed tile to GDS
=================================

The tile was routed, filled and streamed to GDS for the first time
(50,399 synthesized cells, die 262.980 x 105.840 um). Detailed routing ended
with no violation in about 15 s on four threads, and the whole flow from
synthesis to GDS took 3.4 minutes. Setup met on extracted wires, but hold at
FF had almost nothing left:

.. code-block:: text

   setup wns ps (SS)            11.2
   hold wns ps (FF)              0.1

   hy_data[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  171.85  171.98    0.12 (MET)
   hy_data[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  171.94  173.56    1.62 (MET)
   cmd_op[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  168.62  175.88    7.26 (MET)

All three are input port registers. At global route the same path to
hy_data[11] had 26.5 ps of hold slack. The global-route estimate put 19.4 fF
and a 74 ps slew on the net from the hy_in_data[11] pin to its input buffer,
which the routed net has at 11.0 fF and 26 ps. The wire then took 16 ps less
and the buffer 11 ps less, and the data path from the port to the register
took 35 ps against 61 ps estimated. The 10 ps margin of hold repair was used
up by the estimate alone.

The fix for run 009 was a second hold repair on the routed tile with
extracted wires, followed by an incremental route of the new cells
(``flow/cps_tile/route_repair.tcl``). Hold is at its least on short input
paths, and flat timing at the top reads hold inside a block a few
picoseconds worse, so the tile keeps its 10 ps margin after routing.

===========================  ===========  ===========
Figure                       Run 008      Run 009
===========================  ===========  ===========
Setup WNS (SS, extracted)    +11.2 ps     +17.2 ps
Hold WNS (FF, extracted)     +0.1 ps      +9.2 ps
Hold cells added in route    0            6
Router violations            0            0
===========================  ===========  ===========

The RTL changed between these runs too (42,695 cells in run 009), so the
setup figures are not comparable.

Not checked in this run: the sign-off checks.
