=========
Floorplan
=========

The tile partition cps_tile is one hardened rectangle that serves all four
quadrants. Its outline, bank row, pin edges, power grid and port budget are
derived below from the synthesized netlist. Every figure of the tile in
sections 1 to 7 comes from run 013 of the run records unless it says
otherwise.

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
Cells (LANES = 2)           47,040
Flops                       11,845
Cell area, scan flops       8,044 um²
Bank area (8 banks)         5,618 um²
Tap area                    133 um²
Target utilization          52%
Core area                   26,567 um²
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
Core                         257.526 x 103.140 um
Die                          258.606 x 104.220 um
Bank row                     179.760 x 42.000 um
Free width east of the row   77.8 um
Utilization after placement  53.4%
Utilization after routing    54.6%
===========================  ====================

The utilization after placement includes the port buffers and the repair
buffers of the placement step, and after routing also the clock tree and the
hold buffers. ``scripts/check_floorplan.py`` accepts 50% to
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

The wires of a pair leave its channel northward and turn into the rows above
the bank tops, where global routing overflowed at the logic's usual density
(run 006). Over each channel mouth a partial placement blockage (the channel
plus 5 um on each side, 12 um high) therefore holds the cells to 40% during
global placement. The blockages are removed before legalization, because the
legalizer refuses the taps beneath them.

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
control       north  39     228.1 to 256.7       clk, reset, sequencer,
                                                 configuration and scan face
                                                 the top area at the corner
rs\_          north  66     179.8 to 228.1       restriction goes to the
                                                 level-1 macros in the top area
pr\_          north  42     149.1 to 179.8       prolongation comes from the
                                                 same macros
hy\_          north  142    45.2 to 149.1        the hy neighbour lies across
                                                 the north edge
ld\_          north  59     2.0 to 45.2          runs toward the density pins
                                                 at the west end of the NW-SW
                                                 channel
hx\_          east   60     62.7 to 102.2        the hx neighbour lies across
                                                 the east edge
po\_          east   92     2.0 to 62.7          runs toward the phase pins at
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
M6     horizontal  0.288       5.4         straps and pins
=====  ==========  ==========  ==========  ===============

The static drop inside the tile is budgeted at 1.0% of 0.63 V (6.3 mV),
measured from the M6 pins. The banks set the M5 pitch. A bank draws 3 mW, or
4.8 mA on each rail, and at 5.4 um three straps of each net cross it. One strap
segment between M6 straps (5.4 um, about 21 ohm at 0.12 um width) then
carries 0.2 mA, spread along its length, and drops about 0.6 mV (0.1%) at its
middle. Cell rails between M5 straps drop well under 0.1 mV at the logic's
current density. These are estimates from the layer resistances. Up to
release 1.2 the M6 straps ran at 10.8 um. Release 1.3 halves their pitch,
because the top's drop at the tiles lay mostly in these pins (section 8.12).
The tile's own sign-off run measures its drop from the M6 pins.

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
lengths of the routed tile are listed below (run 015).

=====  ======  =============
Chain  Flops   Ports
=====  ======  =============
0      2,962   scan_in[0], scan_out[0]
1      2,962   scan_in[1], scan_out[1]
2      2,962   scan_in[2], scan_out[2]
3      2,960   scan_in[3], scan_out[3]
=====  ======  =============

7 Clock tree and routing
========================

7.1 Clock tree
--------------

The tile builds its own tree from the clk pin, of BUFx12f cells under one
BUFx24 root, all LVT. The skew is bounded at 30 ps, so that the port
registers stay near the mean clock arrival from which the port budget
counts. Clock wires are estimated on M5 (19 ohm/um), where they are routed,
in place of the platform's averaged 51 ohm/um. Setup repair waits until the
SDC has been read again on the built tree, because the port delays then gain
their reference pin. Hold is repaired at FF toward a 10 ps margin, once after
the tree and once more on the extracted routed wires, because global routing
overstated the short port nets and left 0.1 ps at one input port register
(run 008). On the routed tile the hold repair pads only the ends that miss
the margin; before it, hold buffers come out of paths short of 20 ps of
setup, and of input port paths short of 45 ps, because flat timing at the
top reads input paths up to 41 ps tighter in setup than the tile alone (run
206). Cells of the paths left under 10 ps then take the next faster flavor,
where hold at their output keeps the margin (run 020). The insertion delays of the routed tile are listed below, with
derates and without pessimism removal.

=================  ===========  ===========
Figure             SS           FF
=================  ===========  ===========
Insertion, least   207.2 ps     127.0 ps
Insertion, most    275.2 ps     164.9 ps
Skew               68.0 ps      37.9 ps
Clock cells        305
=================  ===========  ===========

The timing views carry this insertion delay inside their arcs, so the top's
tree drives the tile's clk pin alone (2.4 fF at SS).

7.2 Routing layers
------------------

Tile signals route on M2 to M6, and clocks on M4 to M6. Nothing in the tile
uses M7 or above, which the top keeps for its own wiring over the tiles.

7.3 Routed tile
---------------

The routed tile's figures are listed below. Timing comes from the flow's own
extraction with the functional SDC, setup at SS and hold at FF.

===========================  ===========
Figure                       Run 013
===========================  ===========
Setup WNS (SS)               +15.4 ps
Setup TNS (SS)               0 ps
Hold WNS (FF)                +7.8 ps
Gcell edges over capacity    1
Router violations            0
Placed cells                 55,919
SLVT share                   11.0%
===========================  ===========

The sign-off figures of the same layout are in the run record.

7.4 Views for the top
---------------------

The top reads the tile through the views below, which ``make views-tile``
writes from the routed tile. Each Liberty file comes from a session with that
corner's libraries alone and the extracted parasitics, and from the
functional SDC without its set_driving_cell lines, because the timing model
would otherwise count the driver into every arc from the clock pin.

================================================  ==============================
File                                              Content
================================================  ==============================
build/cps_tile/views/cps_tile.lef                 outline, pins, M6 supply pins,
                                                  obstructions on used layers
build/cps_tile/views/cps_tile_slow.lib            SS, 0.63 V, 100 C
build/cps_tile/views/cps_tile_typical.lib         TT
build/cps_tile/views/cps_tile_fast.lib            FF
build/cps_tile/final/cps_tile.gds                 routed tile with fill cells
================================================  ==============================

8 Top level
===========

The top, cps_top, is an L: its bounding box less the north-east quarter, which
the secure media block takes. The die and the core are drawn as that polygon,
and the notch is also covered by a placement blockage and by routing
obstructions on every layer. Every size below is computed by
``flow/cps_top/geometry.tcl`` from the LEF outlines of the tile and the SRAMs,
so the floorplan follows the tile abstract. The figures come from run 115 of
the run records, which read the views of the routed tile of run 015.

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
Tile outline Tw x Th   258.606 x 104.22 um  abstract of the routed tile
Channel c              12 um                requirement of at most 12 um
Strip s                20 um                design review R9
Core margin m          1.08 um              four rows
=====================  ===================  ============================

The channels take nearly the full 12 um because the junction of the two
channels overflowed in global routing at 10 um (run 104). The tile pitch is
Tw + c less 0.08 um, rounded down to the 0.054 um site and the 0.27 um row,
because the macro placer then moves each tile by a fraction of a track to put
its pins on tracks. Rounded up, as until run 113, the channels came out at
up to 12.144 um. The bounding box follows from the pitch. The results are
listed below.

=====================  ====================  ===========
Item                   Value (um)            Orientation
=====================  ====================  ===========
Bounding box           801.900 x 251.100
Notch corner           400.950, 125.550
u_tile_sw              1.104, 1.104          R0
u_tile_se              271.578, 1.104        MY
u_tile_ne              542.058, 1.104        MY
u_tile_nw              1.104, 117.180        MX
Channels               11.856 to 11.874
Band above NW          28.6 high
=====================  ====================  ===========

Each orientation turns the tile's interior corner toward the grid centre or
the top area, as section 3 requires. The SW-NW and SW-SE links cross a 12 um
channel. The SE-NE link and the NW-NE link, which rounds the inside corner,
run along the strip under the notch.

8.2 Top area
------------

The top area lies between NW's east edge and the notch, 141.2 x 144.7 um. Its
width is Tw/2 + c, so it shrinks with the tile. It holds the coarse storage
because the coarse logic, the top lane and the restriction and prolongation
buses of all four tiles meet there. The two fakeram7_256x256 macros (33.25 x
84.00 um) form a facing pair across a 12 um pin channel: the west one is
mirrored (MY) so that its pins face east. The fakeram_256x128 macro (16.72 x
84.00 um) stands back to back with the pair and turns its pins west, to the
free column beside NW. The row is 95.2 um wide, flush with the north edge and
the notch, and no macro is rotated. The fakeram7_128x64 macro (16.72 x 21.60
um) stands 1.08 um under the level-2 macro with its pins on the same side.
At the east end of the band, where it stood until run 105, it left the band
only 6.7 um under it to reach the top area, and the 403 wires of the coarse
row buffer overflowed there (run 106). The macro sites are listed below.

==============================  ===================  ===========
Macro                           Origin (um)          Orientation
==============================  ===================  ===========
u_coarse.u_level2 (256x128)     305.730, 165.984     R0
u_coarse.u_level3 (128x64)      305.730, 143.376     R0
u_coarse.u_level1_black         322.450, 165.984     MY
u_coarse.u_level1_red           367.700, 165.984     R0
==============================  ===================  ===========

The column beside NW (46.2 um), the area below the macro row and the east
end of the band hold the coarse logic.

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

The 567 wires take 64% of the 890 tracks before repeaters. The global routes
of runs 105 to 111 left at most 5 congested gcells in the strip, and none in
run 111, so the 20 um strip of design review R9 holds.

8.4 NW-SW channel and junction
------------------------------

Every horizontal wire between the pins of NW and SW and the top area leaves
the NW-SW channel through its east end, because the tiles block M1 to M6 and
M7 runs north and south. In the global route of run 106 the line x = 250 um
crossed 522 nets there after the fixes of that run. Of these, the rs\_ and
pr\_ buses of NW and SW (213), the two corner links to SE and NE (86),
configuration and commands (26) and scan must cross. The placement keeps
everything else out:

- A blockage with a 10% density limit covers the channel from the east end of
  the hy pins through the square where it meets the SW-SE channel, during
  global placement.
- The halo relays stand in regions between their pin groups (section 8.5).
  Pin groups face each other where one channel width separates their edges
  and their spans lie within 50 um along them.
- The loader stands at the west end of the band. Its density bus comes up
  from the pins over NW on M7, and its load bus reaches NW and SW the same
  way and SE and NE along the band and the top area. In the channel mouth it
  took 57 nets (run 109).

The tile pin plan decides the rest. With the rs\_ and pr\_ groups moved to
the east edge next to the interior corner, the mouth would carry 321 nets
rather than 522 (run 106, on a scratch copy of the abstract).

8.5 Unit regions
----------------

Global placement keeps the units below in regions, because without them it
spread the coarse row buffers and the top lane along the whole band, 150 um
and more from the level-1 pins (run 103), and the halo relays along the
channels (run 106). Registers are assigned by their hierarchical names, and
every gate takes the unit that most of its neighbours belong to. A halo relay
takes the inverter behind it into its group, because a region keeps out
every cell that is not a member. The regions are listed below.

==============  ===============================================================
Unit            Region
==============  ===============================================================
u_coarse        top area above the strip, its rows beside the strip east of the
                phase box, and the east 100 um of the band above NW
u_phase         60 x 20 um just east of the junction square, and the whole
                SW-SE channel, next to the phase pins
u_loader        west 80 um of the band above NW
SW-SE relays    SW-SE channel beside the hx pins of SW and SE, shared with
                u_phase
NW-SW relays    NW-SW channel beside the hy pins of NW and SW
other relays    strip east of the notch corner
==============  ===============================================================

The regions are removed after global placement. Repair then adds buffers that
belong to no group, and the legalizer, which keeps such cells out of every
region and pulls members into theirs, moved cells by up to 240 um across the
region edges when the regions stayed (run 104). The ring, the sequencer and
the synchronizers are placed freely.

8.6 Utilization
---------------

The top's synthesized netlist has 47,943 cells (11,708 registers), 2.7 times
the plan's 17,600 and within the ceiling of 95,000. The over-relaxation and
the residual sum at level 3 added 435 cells and 140 flip-flops to cps_coarse,
which are placed in its own region next to the coarse macros. Cells, taps and
repair buffers after placement fill the regions as listed below (run 121).

=============  =========  =========  ==========  =====
Region         Area um²   Macro um²  Cells um²   Util
=============  =========  =========  ==========  =====
Top area       20,444     7,357      6,270       47.9%
Band           7,401      0          1,899       25.7%
Strip          8,097      9          256         3.2%
NW-SW channel  3,072      6          277         9.0%
SW-SE channel  1,238      3          356         28.8%
SE-NE channel  1,238      1          32          2.6%
=============  =========  =========  ==========  =====

The SW-SE channel holds part of the phase unit and the relays of the SW-SE
halo link.

8.7 Pins
--------

Density, ring, clock, reset and scan pins (131) lie on the west edge within
the mouth of the NW-SW channel, on M4 and M6. Phase pins (42) lie on the south
edge within the mouth of the SW-SE channel, on M5 and M7. The notch edges
carry no pins, and the flow stops if a port belongs to neither group.

8.8 Placement and global route
------------------------------

The placed top is repaired for setup on placement parasitics, legalized, and
repaired once more on legal places. Timing is at SS with ideal clocks. Global
routing holds back 25% of the tracks on M2 and M3, which serve the cell pins,
and 15% on M4 to M7, which carry the channel wires. The results of run 111
are listed below.

=========================================  ==================
Figure                                     Run 111
=========================================  ==================
Worst setup slack, functional mode         +33.5 ps
Worst hold slack                           +32.6 ps
Global route overflow (gcell edges)        32
Gcell edges short of tracks                0
Congested gcells in the strip              0
=========================================  ==================

The overflow left lies mostly in the pin channel of the level-1 macros and
the pin column of the level-2 and level-3 macros. One congested gcell is left
in the channels.

8.9 Clock tree
--------------

The clock tree drives the top's registers and the four tile clock pins, whose
insertion delay (about 250 ps at SS) comes from the tile's timing views, so
the tile pins are clocked that much earlier than the registers. The SRAM clock
pins are held off the tree builder and hung afterwards on the register leaf
whose driver lies nearest, because the builder puts SRAMs on one tree with the
tiles and clocks them well before the registers that drive them. Clock wires
are estimated as M5. The SDC is read again on the built tree, so that the
port delays count from the mean clock arrival. Hold is repaired at FF with
10 ps in hand, which covers the SRAM inputs' 50 ps hold. The results of run
111 are listed below.

=========================================  ==================
Figure                                     Run 111
=========================================  ==================
Tree buffers, core clock                   441
Latency at SS, registers and tile pins     456.0 to 561.6 ps
Registers apart by the timer, SS           102.8 ps
SRAM clock pins, leaf driver distance      7.8 to 13.8 um
Hold buffers after the tree                938
Worst setup slack after the tree           +19.1 ps
Worst hold slack after the tree, FF        +10.0 ps
=========================================  ==================

8.10 Routing, ECO stage and GDS
-------------------------------

The global route stage repairs nothing, because its repair buffered 16,914
nets into or over the tiles for edges that no limit asks for (run 107).
After detailed routing the flow extracts, passes the parasitics through a
SPEF file, reads the SDC again, repairs setup with 10 ps and hold with 10 ps
in hand, and routes the changes. A design repair for slew ahead of it buffered
3,510 nets over the tiles in run 112 and was removed.

Every port buffer stands at its pin. After global placement the flow moves
each port buffer there, replaces a weaker one by BUFx4f, adds one to any
input that lost it, and sets the buffer and the net to its pin dont_touch,
because sign-off asks for a buffer at every port that switches and because a
weak buffer that placement had put behind the ph_valid port buffer cost
20 ps (run 112).

The ECO stage (``flow/cps_top/eco.tcl``, ``make eco-top``) then works on the
routed database. It extracts and times it as sign-off does, repairs setup
under 15 ps and hold under 8 ps in hand, sizes the driver of every pin that
misses its slew or load limit to the next cell of its function, gives the
cells of output port paths under 30 ps and of any path under 5 ps a faster
flavor or the next larger size, takes hold that the repair leaves by slower
flavors and then by delay buffers on the hold path's own pins, legalizes,
routes the changed nets incrementally and puts the fill cells back. The port
margin and the hold margin cover flat timing, which counts the top's port
delays from the mean clock arrival over all registers, the tiles' too (run
206). With
nothing to repair it writes the database unchanged. Fill cells follow, and
the GDS merge places the one tile GDS four times. The merge places each tile
by the size in the tile's LEF, so the KLayout technology file that names the
LEF is written anew for every merge: an old one that named a LEF path that
had gone mirrored the three mirrored tiles about their origins (run 116). The results of run 115 are
listed below, from the flow's own extraction and the real tile views.

=========================================  ==================
Figure                                     Run 115
=========================================  ==================
Hold buffers after routing                 1,102
Worst setup slack before the ECO stage     +9.1 ps
ECO stage                                  22 cells resized
Worst setup slack, SS, extracted           +14.2 ps
Worst hold slack, FF, extracted            +12.9 ps
Global route, gcell edges over capacity    14, none short of tracks
Router violations                          0
Standard cells                             58,507
SLVT share of standard cells               11.3%
=========================================  ==================

8.11 Power grid
---------------

The top's grid runs M1 and M2 rails, M5 straps at 5.4 um and M6 straps at
10.8 um, M7 straps 0.544 um wide at 5.4 um, and M8 and M9 straps 2.0 um wide
(the kit's widest) at 10.8 um, with 1.2 um between the two nets, over the L
only. M7 straps cross the tiles and join their M6 supply pins at every
crossing, and the M5 straps join the SRAMs' M4 rails. The chip feeds M9 from
the micro-bump array of the integration notes (43.2 um pitch for each rail,
centred on the L), and the sign-off configuration takes the strap pieces
under each pad as the feed points (``scripts/bump_sources.py``, 84 VDD and
63 VSS bumps).

The static drop at the top is budgeted at 2.0%. Fed over all 37 M9 straps
from the die's edge, with M7 at 21.6 um and no bumps, the sign-off command
read 9.57% on VDD (run 111). Fed from the bumps with the tiles at no power,
it reads 1.67% on VDD and 1.55% on VSS, both at the level-3 SRAM (run 124).
The command draws the current of every macro at one node, tied to the middle
of each of the macro's supply pin shapes. A whole run counts each tile with
the power of its own sign-off, so the tile's current enters at the middle of
its ten M6 VDD pins, and the check reads 5.9% there (runs 116 and 122). That
is not the drop of a tile that draws its power over its area. The project's
whole-chip model spreads an SRAM's current along its supply pins instead and
reads the worst point of them, 2.11% on VDD at the east end of the level-3
SRAM's M4 rails on the timer's load of run 120, above the budget. Solved as
the sign-off command solves it, the same model reads 1.67% and 1.55% at that
SRAM (run 124).

The drop from the bumps to a tile's cells, through the top's grid, is
checked by ``make check-tile-feed-ir`` for every placement. The routed tile
is solved with its own grid under the top's M7, M8 and M9 straps, laid at the
phase and mirror that the top's grid definition gives over that placement,
fed from the bumps over it, and once more fed at the tile's M6 pins as its
own sign-off feeds it. The difference is the top's share. The drop that the
top's own cells and SRAMs cause at the tile's cells is added, from a solve of
the whole chip with every tile in place, and that solve with everything
drawing at once is also taken.

Every cell draws the power of its row in its level's sign-off power table
(``power/instances.tsv`` of the whole runs of the tile and the top), and every
SRAM adds the fixed power of the sign-off configuration, so the check draws
what sign-off draws: 31.09 mW a tile and 43.04 mW for the top's own cells and
SRAMs. ``scripts/signoff_load.py`` refuses the load when a table or report is
missing, when an instance of the layout has no row or a row names no
instance, when the run read another layout, or when a level's sum, with each
tile at the power of its own run, lies more than 0.001 mW from the power that
the run reports. The check therefore runs after the top's sign-off in
``make signoff``. The worst rail of each placement is listed below, from the
layouts and power tables of runs 020 and 131, in % of 0.7 V, against 3% in
all and 2% in the top's grid.

=========  ======  ====  ==========  ==========  ==========  ==========
Placement  Orient  Rail  From bumps  Top's grid  Top load    Total
=========  ======  ====  ==========  ==========  ==========  ==========
u_tile_sw  R0      VSS   1.273%      0.798%      0.007%      1.280%
u_tile_se  MY      VDD   1.539%      1.061%      0.011%      1.550%
u_tile_ne  MY      VSS   1.314%      0.838%      0.007%      1.321%
u_tile_nw  MX      VDD   1.156%      0.678%      0.042%      1.198%
=========  ======  ====  ==========  ==========  ==========  ==========

The check passes at 1.550% in all and 1.072% in the top's grid, both at
u_tile_se on VDD. Fed at its pins the tile reads 0.478%, against 0.33% in its
own sign-off (run 020), which draws each SRAM at one node. Release 1.2 first
drew the timer's power, which clocks every register and SRAM in every cycle:
49.47 mW a tile and 66.38 mW for the top's own cells, with 1.431% in all and
0.636% in the top's grid on the same layouts (run 131). The top's share rose
although the tile now draws less, because the tile's eight SRAMs take 27.27
of its 31.09 mW (3.41 mW each), where the timer drew them at 22.55 of
49.47 mW without their fixed power.

The top's SRAMs are read at the worst point of their supply pins with every
tile drawing, as listed below against the top's 2.0%. They are not part of
the verdict.

===============================  ==========  ======  ======
SRAM                             Power       VDD     VSS
===============================  ==========  ======  ======
u_coarse.u_level1_red.u_macro    9.685 mW    1.525%  1.439%
u_coarse.u_level1_black.u_macro  9.685 mW    0.890%  1.467%
u_coarse.u_level2.u_macro        5.503 mW    1.104%  1.232%
u_coarse.u_level3.u_macro        2.373 mW    1.091%  0.778%
===============================  ==========  ======  ======

The level-3 SRAM read 2.113% on VDD at the timer's 4.82 mW (run 131), above
the budget, and reads 1.091% at its sign-off power. The check fails, as it
must, when the tile draws ten times its power (15.405% in all), and the load
is refused for a tile table without one SRAM's row and for one in which an
SRAM draws 1 mW more than the run reports. Package and bump resistance,
dynamic drop and current density are not covered.

8.12 Drop at the tiles, release 1.3
-----------------------------------

The sign-off command draws each tile's whole current at one node, tied by
1 mOhm to the middle of each of the tile's M6 supply pins, and feeds the grid
from the bump points. ``make ir-breakdown`` (``scripts/ir_breakdown.py``)
splits the drop of the worst tile of each rail from the command's current and
voltage files, the routed DEF (strap widths, via arrays and their cuts) and
the layer resistances that the command uses (0.380 ohm a square on M6, 0.401
on M7 to M9, 8.2 ohm a V6 or V7 cut, 6.3 a V8 cut). It takes the path from
the middle of a pin up to the M8 straps on which the magnitudes of the
step drops sum least. Where the current flows one way along a path, that sum
is the drop between its ends. What is left of the node's drop lies in the
meshed M8 and M9 straps, and the bumps are ideal sources in the command's
analysis. The split of release 1.2 (run 131) is listed below, in mV.

====================================  ================  ================
Part                                  VDD, u_tile_ne    VSS, u_tile_se
====================================  ================  ================
Tile M6 pin, middle to first vias     16.22             17.26
V6 array (4 x 7 cuts, 0.293 ohm)      0.55              0.60
M7 strap to the M8 strap              2.08              0.83
V7 array                              0.08              0.09
M8, V8 and M9 (rest of the drop)      3.75              4.10
Node drop                             22.68 (3.24%)     22.89 (3.27%)
====================================  ================  ================

Three quarters of the drop lay in the tile's own M6 pin, between its middle
and the M7 straps 5.2 and 5.6 um away, where 4.4 mA, one pin's share of the
tile's 44.4 mA, met 6.9 ohm of 0.288 um M6 on either side. The level-3 SRAM
reads 0.86% on VDD and 0.80% on VSS at its node. Its split is listed below.

====================================  ================  ================
Part                                  VDD               VSS
====================================  ================  ================
M4 pin, middle to first vias          3.33              3.34
V4 array                              0.25              0.57
M5                                    1.40              none
V5 array                              0.62              0.76
M6 and M7, with their vias            0.59              0.37
M8, V8 and M9 (rest of the drop)      -0.16             0.56
Node drop                             6.03 (0.86%)      5.61 (0.80%)
====================================  ================  ================

On VDD the path counts 0.16 mV more than the node's drop, which lies within
the accuracy of the resistances read back from the layout (the script allows
5%). Half the SRAM's drop lies in its own M4 pins, under the top's grid,
which stays as it was. The drop map of run 131 is
``runs/img/cps_top_ir_131.png``, drawn by ``make image-ir-top`` with a scale
of 0 to 3.5%.

Release 1.3 changes the grid where the drop lay, and nowhere else. The
layers, outlines, pins, channels and bumps stay, and one tile GDS still
serves all four placements, since the change is the same for each.

- The tile's M6 supply straps run at 5.4 um in place of 10.8 um, with the
  same width (0.288 um) and offset, so that each rail has 20 pins, each
  carrying half the current of before, and M5 and M6 meet at twice as many
  crossings inside the tile.
- The top's M7 straps run at 5.4 um in place of 10.8 um, over the whole L,
  so that every tile pin meets an M7 strap of its net every 5.4 um and no
  point of a pin lies more than 2.7 um from its vias. The new straps fall
  between those of release 1.2, which stay where they were.

The plan of the drop at the worst tile is listed below, in mV at 0.7 V,
for the worse of the two rails in each part, against the top's budget of
2.0% (14 mV). A pin's worst point lies midway between two straps of its net,
where two 2.7 um branches of 3.56 ohm each carry its 2.2 mA (4.0 mV). The M7
straps carry half the current of before. The tile's own budget, 1.0% from its
M6 pins, is measured by its own sign-off run.

=====================================  ============  ================
Part                                   Release 1.2   Release 1.3 plan
=====================================  ============  ================
Tile M6 pin, middle to first vias      17.26         4.0 at most
V6 array                               0.60          0.3
M7 strap to the M8 strap               2.08          1.1
V7 array                               0.09          0.1
M8, V8 and M9                          4.10          4.1
Worst tile                             22.89         9.6 (1.4%)
=====================================  ============  ================

The new straps take 8.4% of the tile's M6 routing resources and 15% of the
top's M7 resources at global route. The tile's M6 usage rises from 34.0% to
34.2%, and its one gcell edge over capacity of release 1.2 is gone (97% at
the tightest point, against 99%). The top's M7 usage stays at 7.0%, and its
congestion count falls from 2,304 to 170 gcell edges, with 0.5% of the die
above capacity against 1.0%, on a top placed again against the new tile
views.

The sign-off command's ir check of release 1.3 passes (run 132): 1.20% on
VDD at u_tile_nw and 1.07% on VSS at u_tile_se, against 2.0%, with every
tile drawing its 30.81 mW. The split of the worst tile of each rail is listed
below, in mV, against the plan. On VSS an M7 strap crosses the pin 0.2 um
from its middle, so that the pin itself takes nothing.

====================================  ================  ================  ============
Part                                  VDD, u_tile_nw    VSS, u_tile_se    Plan
====================================  ================  ================  ============
Tile M6 pin, middle to first vias     3.83              none              4.0 at most
V6 array                              0.14              0.71              0.3
M7 strap to the M8 strap              0.54              1.21              1.1
V7 array                              0.05              0.15              0.1
M8, V8 and M9 (rest of the drop)      3.81              5.45              4.1
Node drop                             8.37 (1.20%)      7.52 (1.07%)      9.6 (1.4%)
====================================  ================  ================  ============

Both rails meet the plan in all, and the tile pins meet their part of it.
On VSS the V6 and M7 parts and the M8 and M9 straps each take more than
planned (1.4 mV more in the straps), since the pin hands most of its current
to the one M7 strap at its middle. The sum stays under the plan. The
level-3 SRAM reads 0.57% on VDD and
0.56% on VSS at its node (0.86% and 0.80% before), and the level-1 red SRAM
1.04% on VDD, the worst of the top's SRAMs. The tile's own drop from its
M6 pins fell from 0.33% to 0.23% (run 021). The drop map of run 132 is
``runs/img/cps_top_ir_132.png``, on a scale of 0 to 2.0%.

9 Port budget, version 2
========================

9.1 Flat timing
---------------

The two levels are timed together by ``make flat-timing``. The tile netlist
is read once and linked under its four instances, each instance gets the
tile's extracted parasitics and the top its own, and the top's SDC of each
mode is read with its 5% derates. Each mode and corner runs in its own
session, setup at SS and hold at FF. For every tile port of every instance
the worst arrival and required time of the flat paths through it are read at
the port and counted from the mean clock arrival at that instance's
registers, as the tile SDC counts its budget. The crossing net's wire is
charged to the receiving level. A port keeps its budget when every flat path
through it meets the budget's split point on both sides: the top's side
arrives by it, and the tile's side requires no earlier. The reports are
written to ``build/flat/``.

9.2 Slack behind the change
---------------------------

The first flat run with extracted parasitics (run 200) met timing in both
modes, but found 41 port bits over version 1 on the top's side in setup and
34 in hold, and none over on the tile's side. The groups that broke it are
listed below, worst of the four instances, in ps after the mean clock
arrival.

===========  =====  =========  ========  ========  =========  =========
Group        Check  Flat       Arrival   Required  Top side   Tile side
                    slack                          margin     margin
===========  =====  =========  ========  ========  =========  =========
hx\_ in      setup  +115.9     622.7     695.2     -22.7      +95.2
hy_corner\_  setup  +128.9     238.4     332.5     -37.5      +131.6
out
pr\_ in      setup  +139.0     639.4     702.1     -39.4      +102.1
pr_ready     setup  +23.1      274.4     241.9     -128.1     +95.6
ld\_ in      setup  +148.4     612.3     758.3     -12.3      +158.3
po\_ out     setup  +123.9     280.0     333.5     -36.5      +90.0
sq\_ in      setup  +160.2     658.1     776.7     -58.1      +176.7
hy\_ out     hold   +27.1      37.1      21.4      -13.4      +29.1
hy_corner\_  hold   +28.4      36.9      15.3      -7.3       +28.9
out
scan in      shift  +4,881.5   4,889.7   9,726.7   -889.7     +5,726.7
scan out     shift  +4,893.5   309.2     5,155.3   -814.7     +5,660.8
===========  =====  =========  ========  ========  =========  =========

Every other group met version 1 with margin on both sides. Each flat run
writes the full tables by group and by port (``port_groups_MODE_CORNER.txt``
and ``ports_MODE_CORNER.txt``).

9.3 Rule
--------

``scripts/rebudget.py`` reads the port tables and finds, for each bus over
all four instances, the window of outside delays that both levels met. A
budget inside its window is kept. A broken one moves into the window by up
to 50 ps from the bound it broke, and no further than the middle, on a
10 ps grid. One figure then covers a group where it lies in the window of
every bus of the group.

9.4 Budget
----------

Version 2 is the port section of ``constraints/cps_tile.sdc`` and
``constraints/cps_tile_shift.sdc``, where each changed figure is given with
its window. Version 1 stays beside them in ``cps_tile_budget_v1.sdc`` and
``cps_tile_shift_budget_v1.sdc``. The changes are listed below, as outside
delays.

===========================  =====  =========  =========  =================
Ports                        Check  Version 1  Version 2  Window
===========================  =====  =========  =========  =================
hx_in\_*                     setup  600 ps     660 ps     623 to 695 ps
hy_corner_out\_*             setup  600 ps     680 ps     638 to 732 ps
pr_valid, pr_data            setup  600 ps     670 ps     639 to 702 ps
pr_ready                     setup  600 ps     710 ps     none
ld\_*                        setup  600 ps     660 ps     612 to 758 ps
po_valid, po_data            setup  600 ps     660 ps     637 to 690 ps
sq_cmd\_*                    setup  600 ps     710 ps     658 to 776 ps
hy_out\_*, hy_corner_out\_*  hold   0 ps       -20 ps     -29 to -13 ps
scan_in (shift)              setup  4,000 ps   4,940 ps   4,890 to 9,727 ps
scan_out (shift)             setup  4,000 ps   4,860 ps   4,815 to 9,661 ps
===========================  =====  =========  =========  =================

The scan ports of version 1 left out the top's wiring from its pins, which
comes after the tester's 40% of the shift period. Every changed figure is an
outside delay no smaller than version 1 or a least delay below 0, so the
sign-off configuration's port limits still hold.

No figure fits pr_ready on all four instances. At the top it feeds the
address logic of the level-1 macros without a register. NE's path there
needs at least 728 ps outside. NW's port buffer drives 22 fF of the top's
wire, where the tile SDC assumes 10 fF and NE's pin sees 5 fF, so its output
arrives 274 ps after the mean and leaves at most 696. Version 2 takes the
middle, 710 ps, which NE misses by 18.1 ps on the top's side and NW by
14.4 ps on the tile's side. Both are mended at the top: a buffer beside NW's
pin, and a shorter path from NE to the coarse unit.

9.5 Result
----------

With version 2 the flat run of the same layouts (run 201) keeps every port
within its budget on both sides except the two pr_ready misses above, and
the tile alone still meets version 2 (setup +15.4 ps at SS, its worst port
path pr_ready at +17.2 ps, hold +6.2 ps at FF). The tile is timed again by
sign-off on version 2 before its next hand-off.

Version 2 is the budget that both levels now close to. The rebuilt pair of
run 202 broke it on 4 port bits in setup and 81 in hold, all but one on the
top's side, and those are mended in the layouts rather than in the budget.
The top was then timed through the tile's views, which carry no budget, so
its own flow could not see these limits.

9.6 Closing the top to the budget
---------------------------------

The top is now synthesized, placed and repaired on budget views of the tile.
Each views session also writes every port's slack and required time against
version 2 (``cps_tile_CORNER_port_slack.txt``), and
``scripts/budget_view.py`` makes the budget views from the slow and fast
views: every output changes at its required time, at any load, and every
input must settle (slow view) or hold (fast view) later by its slack. The
top thus sees each port at the edge of its budget and closes its own share of
every port path. Sign-off, the top's stage reports and flat timing read the
views themselves. The tile was laid out against version 2 (run 015).

A first build on views moved by the slack alone, which keeps the arcs' load
dependence, left one po_data bit of NE 1.2 ps over its budget, because NE's
pin sees less load than the tile SDC's 10 fF. With the outputs fixed at their
required times and the ECO stage's 15 ps setup margin, the flat run of the
routed pair keeps every port bit within version 2 in both modes and at both
corners (run 203, table below).

=================  ==========  ==========  =====================
Mode and corner    Setup WNS   Hold WNS    Port bits over budget
=================  ==========  ==========  =====================
func, SS           +15.7 ps    +18.9 ps    0
func, FF           +181.5 ps   +8.6 ps     0
shift, SS          +285.6 ps   +18.9 ps    0
shift, FF          +547.0 ps   +8.6 ps     0
=================  ==========  ==========  =====================

Before, the same tile with a top built on the plain views broke version 2 on
11 setup bits (po\_ and pr\_ outputs, worst -43.3 ps on the top's side) and
37 hold bits (hx\_ and rs\_ outputs, worst -13.1 ps), although every flat path
met timing.

9.7 Release 1.2
---------------

The gated trees of release 1.2 are deeper, and flat timing of its first
layouts left one pr_data bit 3.8 ps over its inside budget and a hold miss of
0.6 ps at the ph_ready port (run 205). The tile's routed repair now keeps
45 ps of setup on input port paths and pads hold only where it misses the
margin, and the top's ECO stage keeps 30 ps on its output port paths and
8 ps of hold (sections 7.1 and 8.10). The flat run of the layouts of runs 020
and 131 keeps every port bit within version 2 (run 206, table below).

=================  ==========  ==========  =====================
Mode and corner    Setup WNS   Hold WNS    Port bits over budget
=================  ==========  ==========  =====================
func, SS           +4.3 ps     +24.5 ps    0
func, FF           +173.8 ps   +10.1 ps    0
shift, SS          +287.6 ps   +24.5 ps    0
shift, FF          +563.9 ps   +10.1 ps    0
=================  ==========  ==========  =====================
