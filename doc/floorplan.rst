=========
Floorplan
=========

The tile partition cps_tile is one hardened rectangle that serves all four
quadrants. Its outline, bank row, pin edges, power grid and port budget are
derived below from the synthesized netlist. Every figure in this section comes
from run 004 of the run records unless it says otherwise. The top's
L-shaped outline is added to this document once the tile outline is frozen.

1 Tile outline
==============

1.1 Area
--------

The outline is sized so that standard cells, tap cells and banks fill 52% of
the core at RTL freeze. Flops are counted at the area of their scan twin
(SDFHx1 to SDFHx3), because the swap follows the floorplan. Tap cells are
estimated at one every 25 um of row plus one at each row end. The synthesized
areas are listed below.

==========================  ===========
Item                        Value
==========================  ===========
Cells (LANES = 2)           62,871
Flops                       15,118
Cell area, scan flops       10,455 um²
Bank area (8 banks)         5,618 um²
Tap area                    157 um²
Target utilization          52%
Core area                   31,225 um²
==========================  ===========

1.2 Shape
---------

The core keeps the 2.5 to 1 aspect ratio of the first estimate in the
architecture plan, because the top's L is drawn from three tile widths and two
tile heights. The width must also hold the bank row (section 2) with at least
20 um left at its east end for the read-out and halo logic. The core is inset
0.54 um from the die on every side. The resulting sizes are listed below.

===========================  ====================
Item                         Value
===========================  ====================
Core                         279.342 x 111.780 um
Die                          280.422 x 112.860 um
Bank row                     179.760 x 42.000 um
Free width east of the row   99.6 um
Utilization after placement  53.9%
===========================  ====================

The utilization after placement includes the port buffers and the repair
buffers of the placement step. ``scripts/check_floorplan.py`` accepts 50% to
60% on the placed tile.

2 Bank row
==========

The eight fakeram_256x64 banks (16.72 x 42.00 um, pins on the west edge in
R0) stand in one row along the south edge, which is the outer long edge of the
tile in R0. Each pair of banks faces across a 10 um pin channel: the first bank
of a pair is mirrored (MY), so that its pins face east, and the second stays in
R0. The backs of neighbouring pairs stand 2 um apart. No bank is rotated. The
placement by instance name is shown below.

============================  ===========  ================
Bank                          Orientation  Lower left (um)
============================  ===========  ================
g_colour[0].g_bank[0].u_ram   MY           0.540, 0.576
g_colour[0].g_bank[1].u_ram   R0           27.260, 0.576
g_colour[0].g_bank[2].u_ram   MY           45.980, 0.576
g_colour[0].g_bank[3].u_ram   R0           72.700, 0.576
g_colour[1].g_bank[0].u_ram   MY           91.420, 0.576
g_colour[1].g_bank[1].u_ram   R0           118.140, 0.576
g_colour[1].g_bank[2].u_ram   MY           136.860, 0.576
g_colour[1].g_bank[3].u_ram   R0           163.580, 0.576
============================  ===========  ================

Rows are cut 5 um beside and 2 um above every bank, so the pin channels and
the gaps between pairs hold wires only. The channels open north into the
logic. Each bank has 139 signal pins on its pin edge, and a 10 um channel
offers about 270 M3 and 200 M5 tracks for the 278 pins of a pair.

3 Pins
======

3.1 Edges
---------

Every signal pin lies on the two edges that meet at the interior corner, which
is the north-east corner in R0. The orientations of the four instances (SW R0,
NW MX, SE MY, NE MY) turn that corner toward the grid centre or the top area,
so the same pin edges face the neighbouring tiles and the top logic in every
placement. Pins on the north edge are on M5 and pins on the east edge on M4.

3.2 Groups
----------

Each interface is one group, and the groups of an edge are placed in order
from the interior corner outward, each over a share of the edge in proportion
to its pin count. The groups are listed below.

============  =====  =====  ===================  ==============================
Group         Edge   Pins   Span (um)            Reason
============  =====  =====  ===================  ==============================
control       north  39     249.4 to 278.4       clk, reset, sequencer,
                                                 configuration and scan face
                                                 the top area at the corner
rs\_          north  66     200.4 to 249.4       restriction goes to the
                                                 level-1 macros in the top area
pr\_          north  66     151.4 to 200.4       prolongation comes from the
                                                 same macros
hy\_          north  142    45.8 to 151.4        the hy neighbour lies across
                                                 the north edge
ld\_          north  59     2.0 to 45.8          runs toward the density pins
                                                 at the west end of the NW-SW
                                                 channel
hx\_          east   98     54.7 to 110.9        the hx neighbour lies across
                                                 the east edge
po\_          east   92     2.0 to 54.7          runs toward the phase pins at
                                                 the south end of the SW-SE
                                                 channel
============  =====  =====  ===================  ==============================

Spans are measured along the edge from the die origin. The corner message
(hy_corner\_) travels with the hy group, since the top relays it beside the hy
link.

4 Power grid
============

The tile routes its grid on M1, M2, M5 and M6. The M6 straps are the supply
pins of the tile, and the top joins them from above. The bank supply rails are
on M4 and connect to every M5 strap that crosses a bank. The grid layers are
listed below.

=====  ==========  ==========  ==========  ===============
Layer  Direction   Width (um)  Pitch (um)  Role
=====  ==========  ==========  ==========  ===============
M1     horizontal  0.018       0.270       cell rails
M2     horizontal  0.018       0.270       cell rails
M5     vertical    0.120       5.4         straps
M6     horizontal  0.288       10.8        straps and pins
=====  ==========  ==========  ==========  ===============

The static drop inside the tile is budgeted at 1.0% of 0.63 V (6.3 mV),
measured from the M6 pins. The banks set the M5 pitch. A bank draws 3 mW, or
4.8 mA on each rail, and at 5.4 um three straps of each net cross it. One strap
segment between M6 straps (10.8 um, about 42 ohm at 0.12 um width) then
carries 0.41 mA, spread along its length, and drops about 2.2 mV (0.35%) at
its middle. Cell rails between M5 straps drop well under 0.1 mV at the logic's
current density. These are estimates from the layer resistances. The
sign-off drop analysis has not yet been run on the tile.

5 Port budget, version 1
========================

Every tile port is registered inside the tile, so each port path has a short
part in the tile (port register, one buffer, the wire to the edge) and a long
part at the top (up to 250 um of strip wiring and one relay register). One
budget holds for all four instances, whatever their mirroring. Delays count
from the mean clock arrival at the tile's registers. The budget is listed
below.

===============  ==============  ===============  ==================
Mode             Outside (max)   Inside           Outside (min)
===============  ==============  ===============  ==================
func, 1000 ps    600 ps          370 ps           0 ps
shift, 10000 ps  4000 ps         5970 ps          0 ps
===============  ==============  ===============  ==================

The inside share is the period less the outside share and the 30 ps setup
uncertainty. Inside the tile a port path needs about 150 ps at SS (clock to
output of a scan flop, a port buffer and up to 40 um of wire), so the tile
keeps about 220 ps in hand. Outside, the top needs about 270 ps for a relay
register and a repeated 250 um wire, which leaves it about 330 ps. The larger
share goes to the top because its wires are long and the relay register in the
strip cannot move. A minimum outside delay of 0 ps makes the tile meet hold at
its ports on its own. The second version of the budget follows the first flat
timing run across both levels.

6 Scan
======

After the floorplan every flop is replaced by its scan twin of the same drive
and polarity (DFFHQNxN to SDFHxN), with its scan enable on scan_en. After a
first placement the flops are split by x into four slabs of equal count, and
each slab is stitched into one chain that runs in 5.4 um bands from north to
south, turning at each band edge. A synchronizer's first stage never ends a
chain. The chains invert at every stage, because SDFH has only QN. The chain
lengths are listed below.

=====  ======  =============
Chain  Flops   Ports
=====  ======  =============
0      3,780   scan_in[0], scan_out[0]
1      3,780   scan_in[1], scan_out[1]
2      3,780   scan_in[2], scan_out[2]
3      3,778   scan_in[3], scan_out[3]
=====  ======  =============

7 Routing layers
================

Tile signals route on M2 to M6, and clocks on M4 to M6. Nothing in the tile
uses M7 or above, which the top keeps for its own wiring over the tiles.

8 Top level
===========

The top, cps_top, is an L: its bounding box less the north-east quarter, which
the secure media block takes. The die and the core are drawn as that polygon,
and the notch is also covered by a placement blockage and by routing
obstructions on every layer. Every size below is computed by
``flow/cps_top/geometry.tcl`` from the LEF outlines of the tile and the SRAMs,
so the floorplan follows the tile abstract. The figures come from run 105 of
the run records, which read the views of the routed tile.

8.1 Tiles and the L
-------------------

Three tiles form the south row and the fourth stands above its west end. With
the tile outline Tw x Th, channel c, strip s and core margin m, the tiles
repeat at Tw + c and Th + c, the bounding box is W = 2m + 3Tw + 2c by
H = 2(m + Th + s), and the notch corner lies at (W/2, H/2). The band above NW
is then about 2s - c high. The inputs are listed below.

=====================  ===================  ============================
Quantity               Value                Source
=====================  ===================  ============================
Tile outline Tw x Th   258.61 x 104.22 um   abstract of the routed tile
Channel c              12 um                requirement of at most 12 um
Strip s                20 um                design review R9
Core margin m          1.08 um              four rows
=====================  ===================  ============================

The channels take the full 12 um because the junction of the two channels
overflowed in global routing at 10 um (run 104). Positions are rounded up to
the 0.054 um site and the 0.27 um row, and the macro placer then puts each
tile's pins on tracks. The results are listed below.

=====================  ====================  ===========
Item                   Value (um)            Orientation
=====================  ====================  ===========
Bounding box           802.116 x 251.100
Notch corner           401.058, 125.550
u_tile_sw              1.104, 1.104          R0
u_tile_se              271.770, 1.104        MY
u_tile_ne              542.394, 1.104        MY
u_tile_nw              1.104, 117.468        MX
Band above NW          28.4 high
=====================  ====================  ===========

Each orientation turns the tile's interior corner toward the grid centre or
the top area, as section 3 requires. The SW-NW and SW-SE links cross a 12 um
channel. The SE-NE link and the NW-NE link, which rounds the inside corner,
run along the strip under the notch.

8.2 Top area
------------

The top area lies between NW's east edge and the notch, 141.4 x 144.7 um. Its
width is Tw/2 + c, so it shrinks with the tile. It holds the coarse storage
because the coarse logic, the top lane and the restriction and prolongation
buses of all four tiles meet there. The two fakeram7_256x256 macros (33.25 x
84.00 um) form a facing pair across a 12 um pin channel: the west one is
mirrored (MY) so that its pins face east. The fakeram_256x128 macro (16.72 x
84.00 um) stands back to back with the pair and turns its pins west, to the
free column beside NW. The row is 95.2 um wide, flush with the north edge and
the notch, and no macro is rotated. The fakeram7_128x64 macro (16.72 x 21.60
um) stands at the east end of the band above NW, with its pins facing the
band's logic. The macro sites are listed below.

==============================  ===================  ===========
Macro                           Origin (um)          Orientation
==============================  ===================  ===========
u_coarse.u_level2 (256x128)     305.838, 165.984     R0
u_coarse.u_level1_black         322.558, 165.984     MY
u_coarse.u_level1_red           367.808, 165.984     R0
u_coarse.u_level3 (128x64)      242.966, 228.384     R0
==============================  ===================  ===========

The column beside NW (46.2 um) and the area below the macro row (60.7 um)
hold the coarse logic.

8.3 Strip under the notch
-------------------------

The strip is 20.25 um high and 400.0 um long. Only relay registers and
repeaters belong there, so a blockage with a 15% density limit covers it
during global placement, and is removed before legalization because the taps
in the strip lie under it. The horizontal tracks across the strip, after the
global router's 25% reduction, are listed below.

=====  ==========  ======  =========
Layer  Pitch (um)  Tracks  After 25%
=====  ==========  ======  =========
M2     6 a row     450     337
M4     0.048       421     316
M6     0.064       316     237
Total              1,187   890
=====  ==========  ======  =========

The wires through a cut just east of the notch corner are counted from the
tile pin groups (section 3.2) and are listed below. NE's hy link to SE lies
wholly east of the cut and does not count.

====================================  =====
Wires                                 Count
====================================  =====
NE: control, rs\_, pr\_, ld\_         230
NE: hx\_ (to NW) and po\_             190
NE: corner to SW                      44
SE: ld\_ and corner to NW             103
Total                                 567
====================================  =====

The 567 wires take 64% of the 890 tracks before repeaters. The global route of
run 105 left no congested gcell in the strip, so the 20 um strip of design
review R9 holds. The congestion lies in the channels and the band instead
(section 8.7).

8.4 Unit regions
----------------

Global placement keeps two units in regions, because without them it spread
the coarse row buffers and the top lane along the whole band, 150 um and more
from the level-1 pins (run 103). Registers are assigned by their hierarchical
names, and every gate takes the unit that most of its neighbours belong to.
The regions are listed below.

==========  ===================================================================
Unit        Region
==========  ===================================================================
u_coarse    top area above the strip, its rows beside the strip east of the
            phase box, and the east 100 um of the band above NW
u_phase     60 x 20 um where the two channels meet, and the upper half of the
            SW-SE channel, next to the phase pins
==========  ===================================================================

The regions are removed after global placement. Repair then adds buffers that
belong to no group, and the legalizer, which keeps such cells out of every
region and pulls members into theirs, moved cells by up to 240 um across the
region edges when the regions stayed (run 104). The loader, the ring, the
sequencer and the halo relays are placed freely. The loader and the ring go
to the west half of the NW-SW channel, near their pins, and the relays of the
links to and from NE go to the strip and the SE-NE channel.

8.5 Utilization
---------------

The top's synthesized netlist has 58,881 cells (14,846 flops), more than three
times the plan's 17,600, and above the specification's ceiling of 35,200.
Cells, taps and repair buffers after placement fill the regions as listed
below.

=============  =========  =========  ==========  =====
Region         Area um²   Macro um²  Cells um²   Util
=============  =========  =========  ==========  =====
Top area       20,459     6,996      8,555       63.5%
Band           7,331      366        1,780       25.5%
Strip          8,100      9          202         2.5%
NW-SW channel  3,142      6          601         19.2%
SW-SE channel  1,255      3          246         19.6%
SE-NE channel  1,251      0          72          5.8%
=============  =========  =========  ==========  =====

The top area is above the 55% planned in design review R8, because the coarse
unit alone takes 9,640 um² of cells (85% of the top's logic).

8.6 Pins
--------

Density, ring, clock, reset and scan pins (131) lie on the west edge within
the mouth of the NW-SW channel, on M4 and M6. Phase pins (42) lie on the south
edge within the mouth of the SW-SE channel, on M5 and M7. The notch edges
carry no pins, and the flow stops if a port belongs to neither group.

8.7 Placement and global route
------------------------------

The placed top is repaired for setup on placement parasitics, legalized, and
repaired once more on legal places. Timing is at SS with ideal clocks. The
results of run 105 are listed below.

=========================================  ==================
Figure                                     Run 105
=========================================  ==================
Worst setup slack, functional mode         +34.0 ps
Total negative slack                       0
Worst hold slack                           +34.3 ps
Worst setup slack, shift mode              +559 ps
SLVT share of standard cells               9.0%
Global route overflow (gcell edges)        16,540
Share of the die over capacity             0.8%
Congested gcells in the strip              0
=========================================  ==================

The overflow lies in the east end of the NW-SW channel, where the pins of NW
and SW meet the top area (141% of capacity at the junction), and around the
level-3 macro at the east end of the band. Both carry horizontal wires, which
cannot cross the tiles because the tiles block M1 to M6.

8.8 Power grid
--------------

The top's grid runs M1 and M2 rails, M5 and M6 straps at 10.8 um, M7 straps at
21.6 um and M8 and M9 straps 1.6 um wide at 21.6 um, over the L only. The M9
straps are the top's supply pins. M7 straps cross the tiles and join their M6
supply pins, and the M5 straps join the SRAMs' M4 rails. The static drop at
the top is budgeted at 2.0%, and has not been analysed yet.
