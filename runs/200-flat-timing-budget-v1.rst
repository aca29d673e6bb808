=====================================================
Run 200: first flat timing with extracted parasitics
=====================================================

The routed tile (the layout of run 013) and the routed top built on its
views were timed flat by ``make flat-timing FLAT_OUT=build/flat/budget_v1``,
with the tile SDCs then in force, which carried port budget version 1. The
inputs are identified by their checksums below. Both levels were rebuilt
shortly after, and a later run cleared this run's report folder (the make
target then removed the whole folder, and now removes only its own files),
so the figures and report lines below were copied from the reports before
that.

==================================  ================================
File                                MD5
==================================  ================================
build/cps_top/final/cps_top.v       ecd5fe4d5395a6842ab4e02e6c0b6476
build/cps_top/final/cps_top.spef    2fbee47e799862c07b1896cd35ed185e
build/cps_tile/final/cps_tile.v     29e36087cff75064114d97a07f553158
build/cps_tile/final/cps_tile.spef  f150b46dc34abb1bd2ad3f83d6930a94
==================================  ================================

Each of the four sessions (two modes, SS and FF) took about 20 s and 1.6 GB
in the router on 4 threads. No net of either SPEF failed to find its pins.
A first trial on the
top of run 109, which was built on the views of an older tile, linked 76
undriven nets (the tile's hx ports had been narrowed from 48 to 29 bits and
pr_data from 64 to 40 since), so only the rebuilt top was taken.

Timing
======

Both modes met timing flat. The figures are listed below.

=============  ==========  ==========  ==========  ==========
Mode           Setup SS    TNS SS      Hold FF     Hold SS
=============  ==========  ==========  ==========  ==========
func           +13.9 ps    0           +9.9 ps     +22.9 ps
shift          +416.7 ps   0           +9.9 ps     +22.9 ps
=============  ==========  ==========  ==========  ==========

The worst setup path runs from the ph_ready port into the phase unit's
counter, and the worst path inside a tile is the lane path of the tile's own
sign-off (+15.4 ps)::

    Startpoint: ph_ready (input port clocked by clk)
    Endpoint: u_phase.out_count[9]$_DFFE_PP_            13.9   slack (MET)
    Startpoint: u_tile_nw/st_ne[20]$_DFF_P_
    Endpoint: u_tile_nw/g_two_lanes.g_lane[1].u_lane.s1_dd[21]$_DFF_P_
                                                        15.4   slack (MET)

The mean clock arrival at the tiles' registers was 487.5 to 500.7 ps at SS
and 306.9 to 318.6 ps at FF.

Port budget
===========

Version 1 was broken on the top's side only: 41 port bits in setup, 34 in
hold, and all 32 scan port bits in shift. The tile's side kept at least
17.1 ps everywhere. From ``port_groups_func_slow.txt``::

    group      dir  ports  budget     slack   arrival  required   outside    inside  broken
    hx_        inp    120     600     115.9     622.7     695.2     -22.7      95.2       2
    hy_corner_ out     88     600     128.9     238.4     332.5     -37.5     131.6       5
    pr_        inp    164     600     139.0     639.4     702.1     -39.4     102.1       8
    pr_        out      4     600      23.1     274.4     241.9    -128.1      95.6       4
    ld_        inp    236     600     148.4     612.3     758.3     -12.3     158.3       7
    po_        out    324     600     123.9     280.0     333.5     -36.5      90.0      11
    sq_        inp     20     600     160.2     658.1     776.7     -58.1     176.7       4

The top's relays and its unregistered pr_ready path take more than 600 ps
from the mean, and the hy relays stand so close to the tile pins that the
top's hold side needs the tile's output 13 to 21 ps after the mean. Version 1
also left the top's wiring out of the shift budget of the scan ports, which
the tester's 4,000 ps already fill.

Fix
===

Budget version 2 (section 9 of the floorplan) moves each broken figure into
the window that both levels met here, using ``scripts/rebudget.py``. Run 201
checks it on the same layouts.

Not checked
===========

Crosstalk is not timed. Hold at SS and setup at FF were reported, not judged.
The tile has not yet been through sign-off with version 2.
