==========================================
Run 006: first clock tree and global route
==========================================

The tile went on from placement to its own clock tree and a global route
for the first time, on the RTL after the pipeline cuts in cps_restrict,
cps_lane and cps_prolong. Synthesis gave 54,522 cells and 12,286 registers,
and the outline shrank to 267.354 x 107.730 um.

The flow now repairs setup at SS and hold at FF in one session, with a hold
margin of 10 ps. Clock wires are estimated on M5. The tree is built of
BUFx12f cells under a BUFx24 root, with its skew bounded at 30 ps. Setup
repair waits until the SDC has been read again on the built tree, so that the
port delays count from the mean clock arrival that sign-off uses. The tree
and its insertion delay are listed below (propagated clocks, derates
included).

=================  ===========  ===========
Figure             SS           FF
=================  ===========  ===========
Insertion, least   235.4 ps     146.9 ps
Insertion, most    300.2 ps     187.9 ps
Skew               64.8 ps      41.0 ps
Clock cells        376
=================  ===========  ===========

Timing was nearly met at global route:

.. code-block:: text

   setup wns ps (SS)            -2.2
   setup tns ps (SS)            -2.3
   hold wns ps (FF)             10.3

The global route did not end clean. Its first pass overflowed on 6,784 gcell
edges, and after its own rounds and the incremental repairs two edges stayed
over the derated capacity by one track each, both at x = 119.1 um:

.. code-block:: text

   comment: capacity:21 usage:22 congestion:1
   bbox = (119.1300, 47.3100) - (119.7000, 47.8800) on Layer -
   comment: capacity:13 usage:14 congestion:1
   bbox = (119.1300, 56.4300) - (119.7000, 57.0000) on Layer -

The tightest area, (116.3, 45.6) to (118.6, 47.9) um, lies just above the
mouth of the pin channel between g_colour[1].g_bank[0] and
g_colour[1].g_bank[1] (x = 108.1 to 118.1 um, bank tops at 42.6 um). The
first pass also listed the mouths at x = 114 and 125 um. The 278 bank wires
of a pair leave the channel northward and turn into the rows above the bank
tops, where the cells stood at 54 to 68% density, as in the rest of the
logic. The fix for run 007 was a partial placement blockage of 40% over each
channel mouth (the channel plus 5 um each side, 12 um high) during global
placement.

===========================  ===========  ===========
Figure                       Run 006      Run 007
===========================  ===========  ===========
Gcell edges over, 1st pass   6,784        3,072
Gcell edges over, final      2            1
Over at a channel mouth      2            0
Setup WNS at global route    -2.2 ps      +8.9 ps
Hold WNS at FF               +10.3 ps     +9.2 ps
===========================  ===========  ===========

The RTL also changed between the two runs (52,081 cells in run 007), so the
gain in setup slack is not due to the blockages alone.

Not checked in this run: detailed routing, DRC and the sign-off checks.
