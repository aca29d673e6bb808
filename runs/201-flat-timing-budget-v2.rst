==================================================
Run 201: port budget version 2 on the same layouts
==================================================

Budget version 2 (section 9 of the floorplan) was derived from run 200 by
``scripts/rebudget.py`` and checked by ``make flat-timing`` on exactly the
layouts of run 200 (the checksums of that record). Timing is unchanged,
because a budget only moves the split point at each tile port. Its report
folder was cleared with that of run 200, so the lines below were copied from
the reports before that.

Result
======

Every port met version 2 on both sides except pr_ready, for which no single
figure fits all four instances. The port bits over budget are compared
below.

=================  ===========  ===========
Mode and corner    Version 1    Version 2
=================  ===========  ===========
func, SS (setup)   41           2
func, FF (hold)    34           0
shift, SS (setup)  32           0
shift, FF (hold)   34           0
=================  ===========  ===========

From ``port_groups_func_slow.txt`` and ``ports_func_slow.txt``::

    group      dir  ports  budget     slack   arrival  required   outside    inside  broken
    hx_        inp    120     660     115.9     622.7     695.2      37.3      35.2       0
    hy_corner_ out     88     680     128.9     238.4     332.5      42.5      51.6       0
    pr_        inp    164     670     139.0     639.4     702.1      30.6      32.1       0
    pr_        out      4     710      23.1     274.4     241.9     -18.1     -14.4       2
    po_        out    324     660     123.9     280.0     333.5      23.5      30.0       0
    u_tile_nw    pr_ready   pr_   output   710   57.8   274.4   312.0    52.0   -14.4
    u_tile_ne    pr_ready   pr_   output   710   23.1   228.8   241.9   -18.1    31.2

The path through NW's pr_ready shows the cause on the tile's side: the port
buffer drives 22 fF of the top's wire, against 5 fF at NE, where the top
placed a buffer beside the pin::

    1   22.0  179.8  101.1  761.9 ^ u_tile_nw/output510/Y (BUFx2_ASAP7_75t_R)
    1    5.2   35.6   52.6  719.4 v u_tile_ne/output510/Y (BUFx2_ASAP7_75t_R)

Both pr_ready misses are mended at the top, by a buffer beside NW's pin and
a shorter path from NE's pin to the level-1 address logic.

Tile alone
==========

The routed tile of run 013 was timed alone with each version on its own
extracted parasitics. Version 2 leaves the tile's worst slack where it was
and keeps every port path met.

=====================  ==========  ==========
Figure                 Version 1   Version 2
=====================  ==========  ==========
Setup, func SS         +15.4 ps    +15.4 ps
Worst output, func SS  +68.4 ps    +17.2 ps (pr_ready)
Hold, func FF          +6.2 ps     +6.2 ps
Setup, shift SS        +5,620 ps   +4,811 ps
=====================  ==========  ==========

Open
====

The next top build (cps_top.v with MD5 a6ee86f7e52e6c8f22f8de057d8077f7,
flow setup -1.2 ps) broke version 2 on 29 port bits, all on the top's side (cf\_ by
87.9 ps, ld\_ by 33.6 ps, po\_ out by 31.6 ps, hy_corner\_ in by 30.8 ps).
The top is timed through the tile's Liberty views, which hold no budget, so
its flow does not see these limits. Until it does, ``make flat-timing`` is
the check that holds the top to version 2. The tile has not been through
sign-off with version 2.
