=====================================================
Run 108: junction keep-out and repair on routed wires
=====================================================

Run 108 carries the fixes of runs 106 and 107 and three more, on the same
tile views (258.66 x 104.22 um). It reached GDS with no router violation.

Cause
=====

After run 106 the overflow sat in the last 30 um of the NW-SW channel and in
the square where it meets the SW-SE channel. The phase unit's region began at
that square, so its cells stood where the rs\_ and pr\_ wires turn north into
the top area. The M4 to M7 layers in the channel carry only through wires and
have no cell pins to reach, yet global routing held back a quarter of their
tracks as it does over the cells.

The first route of this run missed setup at one port::

    ph_valid (output)                     895.78  907.67  -11.89 (VIOLATED)

The repair after detailed routing had met it, but the flow still held the
port delays at the mean clock arrival of the placed tree, while sign-off reads
the SDC on the routed one. The path runs from the core reset
synchronizer, beside the west pins, to the NOR that holds ph_valid low during
reset, near the south pins.

Fix
===

- The channel blockage reaches through the junction square, and the phase
  unit's region starts east of it.
- Global routing holds back 25% of M2 and M3 and 15% of M4 to M7.
- After detailed routing the flow extracts, reads the SDC again on the built
  tree, repairs setup with 5 ps in hand and hold with 10 ps, and routes the
  changes.

The results are compared below. Overflow counts the gcell edges over the
adjusted capacity after global routing. Every one of them still had free
tracks.

===============================  ========  =========  =============  ==========  ======
Run                              WNS (ps)  Hold (ps)  Overflow       Violations  Cells
===============================  ========  =========  =============  ==========  ======
107                              +21.3     +3.6       1,372          0           89,007
108, first route                 -11.9     +2.5       85             0           70,445
108, SDC read after routing      +11.2     +3.7       85             0           70,438
===============================  ========  =========  =============  ==========  ======

The route check, which uses the flow's layers and reserve, gave 79 tracks
over capacity. They lie in the last 30 um of the channel, at the level-2 and
level-3 pin column (x = 306 um) and at the north-east corner of NW::

    [INFO GRT-9010] 85 gcell edges exceed the adjusted capacity by 85 tracks; all have free tracks.

Open
====

The overflow is not zero. What is left at the mouth is the rs\_ and pr\_
traffic of NW and SW, which the tile pin plan of run 106 would remove.
