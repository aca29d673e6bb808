=================
Integration notes
=================

Androsace-CPS is delivered as one hard block, cps_top, with the four cps_tile
instances merged into its layout. The block has an L-shaped outline, one supply
(VDD and VSS) fed from micro-bumps on M9, two clocks and four interfaces: the
density stream, the phase stream, the configuration ring and scan. These notes
give what the chip must provide and keep around the block. The function is
described in :doc:`index`, and every port and register is specified in
:doc:`interface`. Layout figures come from the routed top of run 121 unless a
run is named.

Release 1.3.1 hands over both levels built again from RTL that mends the
configuration ring and the tile's pr\_ port (:doc:`design_review`, section 7,
runs 022 and 133). Outline, pins, pin order, supply grid and bumps are those
of release 1.3. At the ring, an update that changes no field sends nothing, so
a read no longer raises configuration pending, and the bit stays 1 until the
set has been applied. The first read after a ring reset shows the core's
status, and the host finds the first frame of a set by the rule of
:doc:`interface`, section 4.4. Inside the block each tile now stores a pr\_
beat taken at any edge.

Release 1.3 hands over both levels built again from the RTL of release 1.2
on a denser supply grid: the tile has 20 M6 supply pins a rail at 5.4 um in
place of 10 at 10.8 um, and the top's M7 straps run at 5.4 um (runs 021 and
132). Nothing that the chip sees changes beyond the tile's pin shapes inside
the block: the top's M8 and M9 straps, its supply pins, the bump array, the
outline, the signal pins and their order are those of release 1.2. The
sign-off command's drop check now passes at the tiles (section 3.3).

Release 1.2 hands over both levels built again from RTL, with the phase
offset of release 1.1 in the RTL and the SRAMs and registers clocked only in
the cycles that use them (:doc:`power`). Outline, notch, pins, pin order,
supply grid and bumps are those of release 1.1. The block draws 167.41 mW on
the workload at TT, against 287.45 mW before (run 131), which lowers the
current that the chip's supply must bring. Inside each tile the logic behind
the input port registers leaves reset one cycle after them (:doc:`tile`,
section 14); no port of cps_top changes its behaviour. Figures below that
predate release 1.2 name their run. Flat timing of release 1.2 keeps every
tile port within budget version 2 in both modes at both corners, with setup
+4.3 ps and hold +10.1 ps (run 206).


1 Outline and notch
===================

1.1 Outline
-----------

The block is its bounding box less the north-east quarter, which is the notch
left to the secure media block. The outline in the routed DEF of run 121 is
the polygon (0, 0), (0, 251.100), (400.950, 251.100), (400.950, 125.550),
(801.900, 125.550), (801.900, 0) in um. Its main sizes are listed below, and
their derivation from the tile outline is given in :doc:`floorplan`, section
8.1.

==========================  =====================================
Item                        Value
==========================  =====================================
Bounding box                801.900 x 251.100 um
Area of the L               151,018 um²
Notch                       400.950 x 125.550 um
Notch corner                400.950, 125.550 um
Core margin                 1.08 um on every edge
Tile outline                258.606 x 104.220 um
==========================  =====================================

1.2 Notch
---------

The block puts nothing in the notch on any layer. The floorplan covers it with
a placement blockage and with routing obstructions on every routing and cut
layer, and no row reaches into it. In the routed DEF of run 121 no cell, wire,
via or supply strap lies inside the notch, and the two notch edges carry no
pins. The chip may use the notch in full. Over the L itself the block uses
every layer from M1 to M9, so the chip must route nothing across the L.

1.3 Tiles
---------

Three tiles form the south row and the fourth stands above its west end. The
instance name gives the quadrant of the solver grid that a tile holds, not its
place in the layout, so u_tile_ne stands at the east end of the south row. One
tile GDS serves all four placements, which are listed below (run 121).

=========  ==========  ============  ===============  ===========
Instance   Grid rows   Grid columns  Origin (um)      Orientation
=========  ==========  ============  ===============  ===========
u_tile_sw  64 to 127   0 to 63       1.104, 1.104     R0
u_tile_se  64 to 127   64 to 127     271.578, 1.104   MY
u_tile_ne  0 to 63     64 to 127     542.058, 1.104   MY
u_tile_nw  0 to 63     0 to 63       1.104, 117.180   MX
=========  ==========  ============  ===============  ===========

1.4 Channels, strip and top area
--------------------------------

The tiles are separated by plain channels, and the top's own logic fills the
channels, the strip under the notch, the band above NW and the top area
between NW and the notch. These regions are listed below. Channel widths are
read from the tile placements of run 121 and equal those of run 115. The other
sizes are those of :doc:`floorplan`, sections 8.1 to 8.3.

=============  ====================  ==========================================
Region         Size (um)             Contents
=============  ====================  ==========================================
NW-SW channel  11.856 wide           NW-SW halo relays, wires from the west
                                     pins
SW-SE channel  11.868 wide           part of the phase unit, SW-SE halo relays,
                                     wires to the south pins
SE-NE channel  11.874 wide           wires, few cells
Strip          20.25 x 400.0         relay registers and repeaters
Band above NW  28.6 high             loader, part of the coarse logic
Top area       141.2 x 144.7         the four coarse SRAMs, the coarse logic
=============  ====================  ==========================================


2 Pins
======

Every signal pin lies on one of two edges. Density, ring, clock, reset and
scan pins (131) lie on the west edge within the mouth of the NW-SW channel,
which runs from y = 105.324 to 117.180 um. Phase pins (42) lie on the south
edge within the mouth of the SW-SE channel, which runs from x = 259.710 to
271.578 um. The north edge, the east edge and both notch edges carry no
signal pins. The chip must bring the density, ring, clock, reset and scan
signals to the west edge and take the phase signals from the south edge.

The port groups are listed below by edge, as read from the routed DEF of run
121. Spans are measured along the edge from the die origin (y on the west
edge, x on the south edge) and include the pin shapes. The groups of an edge
are interleaved within the channel mouth.

===========  ===  =====  ====  =============  ==================
Group        Dir  Edge   Pins  Layers         Span (um)
===========  ===  =====  ====  =============  ==================
clk          in   west   1     M4             115.104 to 115.128
rst_n        in   west   1     M6             115.328 to 115.360
den_valid    in   west   1     M4             117.072 to 117.096
den_data     in   west   48    M4 28, M6 20   115.248 to 117.048
den_ready    out  west   1     M6             116.608 to 116.640
ring_clk     in   west   1     M4             115.152 to 115.176
ring_rst_n   in   west   1     M4             115.776 to 115.800
ring_en      in   west   1     M4             106.272 to 106.296
ring_upd     in   west   1     M4             115.200 to 115.224
ring_din     in   west   16    M4 10, M6 6    105.344 to 115.752
ring_dout    out  west   16    M4 9, M6 7     107.840 to 114.120
scan_en      in   west   1     M6             115.136 to 115.168
scan_in      in   west   21    M4 10, M6 11   105.600 to 117.192
scan_out     out  west   21    M4 14, M6 7    105.312 to 115.656
ph_valid     out  south  1     M5             270.864 to 270.888
ph_ready     in   south  1     M5             270.912 to 270.936
ph_data      out  south  40    M5 25, M7 15   264.096 to 271.560
===========  ===  =====  ====  =============  ==================

The west edge holds 131 pins (77 on M4, 54 on M6) between y = 105.312 and
117.192 um, and the south edge 42 pins (27 on M5, 15 on M7) between x =
264.096 and 271.560 um. The flow fixes only the edge and the channel mouth of
each group and leaves the order within the mouth to the pin placer, so the
order can change when the top is laid out again. The supply pins are the M9
straps of section 3.


3 Supply and bumps
==================

3.1 Power grid
--------------

The block has one supply, VDD and VSS, with no power domains. Its grid uses M8
and M9 over the whole L, and the M9 straps are the supply pins. Each tile
joins the top grid at its M6 supply pins, 20 a rail at 5.4 um from release
1.3, through M7 straps at 5.4 um. The grid layers that the chip sees are
listed below (run 121, unchanged in run 132).

=====  ==========  ==========  ==========  ================================
Layer  Direction   Width (um)  Pitch (um)  Straps per net
=====  ==========  ==========  ==========  ================================
M9     vertical    2.0         10.8        74 (37 full height, 37 ending
                                           under the notch)
M8     horizontal  2.0         10.8        23
=====  ==========  ==========  ==========  ================================

VDD and VSS straps alternate with 1.2 um between them. The VDD straps of M9
lie at x = 6.98 um and every 10.8 um after it up to 795.38 um, and the VSS
straps 3.2 um to the west of each. The straps west of the notch corner run
from y = 1.071 to 250.029 um, and those east of it end at y = 124.550 um.

3.2 Bump array
--------------

The top's share of the drop budget assumes that the chip feeds the block
through a flip-chip micro-bump array placed over the L. The array is
specified below.

=================================  ==========================================
Item                               Requirement
=================================  ==========================================
Bump pitch, each rail              43.2 um in x and in y
Offset of VSS from VDD bumps       21.6 um in x and in y
Pad on M9                          16 x 16 um, square
Array position                     centred on the bounding box
Bumps                              only where the whole pad lies inside the L
VDD bumps                          84, centres x = 12.15 to 789.75 um,
                                   y = 17.55 to 233.55 um
VSS bumps                          63, centres x = 33.75 to 768.15 um,
                                   y = 39.15 to 211.95 um
=================================  ==========================================

The bump centres and counts are those that the feed-point generator of the
sign-off configuration takes from the routed DEF of run 121. The nearest bumps
of opposite rails are 30.5 um apart. Each pad must connect to every M9 strap
of its own rail that runs under it, because those strap pieces are the feed
points of every drop figure below. No bump lies over the notch. The number of
bumps over each tile is given in section 3.3.

The drop in the package and in the bumps themselves is outside the block's
budget. A chip that uses another bump pitch, or C4 bumps, must repeat the
block's drop analysis with its own bump sites, because the figures below hold
for this array alone.

3.3 Static drop
---------------

The static drop is limited to 3% per rail from the bumps to the standard
cells, divided into 1.0% inside each tile, counted from its M6 pins, and 2.0%
in the top's grid (:doc:`index`, section 7). Drops are given in percent of
0.7 V. The figures of the layouts that were judged are listed below.

==========================================  ==================  ======  ====  ======
Figure                                      VDD, VSS            Limit   Run   Status
==========================================  ==================  ======  ====  ======
Tile, own sign-off, fed at its M6 pins      0.23%, 0.22%        1.0%    021   met
Sign-off ir check at the top, every tile    1.20%, 1.07%        2.0%    132   met
drawing its power
Own check, worst tile from the bumps        0.980% in all       3%      132   met
Own check, worst share of the top's grid    0.705%              2%      132   met
==========================================  ==================  ======  ====  ======

The sign-off command's ir check draws each tile's power at one node tied to
the middle of each of its M6 supply pins. Up to release 1.2 that crowded a
pin's share of the tile's current into 5 um of 0.288 um M6 on either side of
the middle, and the check read 3.24% and 3.27% (run 131). With 20 pins a
rail and M7 straps at 5.4 um it reads 1.20% and 1.07%, and passes
(:doc:`floorplan`, section 8.12). The worst of the top's SRAMs, level 1 red,
reads 1.04% on VDD at its node. ``make check-tile-feed-ir`` still solves each
placement of the routed tile under the top's M7, M8 and M9 straps, fed from
the bumps over that placement, adds the drop that the top's own cells and
SRAMs cause there, and solves the whole chip from all 147 bumps as well,
each cell drawing its power in the sign-off run. The figures below are those
of release 1.0 (run 120, routed tile of run 015 and top of run 115), VDD
first and VSS second, kept for the bump counts of each placement.

=========  ======  ======  ==============  ==============  ==============  ==============
Placement  Orient  Bumps   From bumps      Top's load      Total           Whole chip
=========  ======  ======  ==============  ==============  ==============  ==============
u_tile_sw  R0      18, 12  0.956%, 1.084%  0.008%, 0.023%  0.964%, 1.107%  0.953%, 1.084%
u_tile_se  MY      15, 12  1.341%, 1.073%  0.026%, 0.026%  1.367%, 1.099%  0.969%, 1.061%
u_tile_ne  MY      18, 12  0.998%, 1.127%  0.004%, 0.015%  1.002%, 1.142%  0.994%, 1.127%
u_tile_nw  MX      12, 18  0.980%, 0.816%  0.044%, 0.084%  1.024%, 0.900%  0.957%, 0.814%
=========  ======  ======  ==============  ==============  ==============  ==============

The top's grid carries the difference between the drop from the bumps and the
0.63% that the tile reads when fed at its own pins, together with the top's
load. u_tile_se is the worst because 15 VDD bumps lie over it, against 18 over
SW and NE.


4 Power
=======

The power figures come from the sign-off command's power check, which takes
the final netlist with its parasitics and the activity of the testbench's
workload run (:doc:`verification`, section 4) at the typical corner. The
figures of the clean sign-off runs are listed below.

==========================================  ===========  ====================
Level                                       Power        Run
==========================================  ===========  ====================
cps_tile, one instance                      56.42 mW     018
cps_top, four tiles included                287.35 mW    122
cps_top with the ECO (release 1.1), four     287.45 mW    129
tiles included
cps_top, own cells and SRAMs                61.67 mW     122
==========================================  ===========  ====================

The top's own figure is the block's power less four tiles. The drop analyses
add the SRAM power of :doc:`index`, section 7, to each macro (24 mW in the
banks of each tile and 25 mW in the four coarse SRAMs). With one supply, VDD
and VSS carry the same current, about 410 mA at 0.7 V for the whole block.
Shared evenly, that is about 4.9 mA for each of the 84 VDD bumps and 6.5 mA
for each of the 63 VSS bumps.

Peak and dynamic power, leakage alone and the power in shift mode are not
characterized.


5 Clocks
========

5.1 Requirements
----------------

The block has two clock pins, both on the west edge. The top's clock tree
drives the top's registers and SRAMs and the clock pins of the four tiles,
so the chip drives each clock pin alone. The clocks are listed below.

========  ================  ==========  ==========  ========================
Clock     Domain            Functional  Shift       Relation
========  ================  ==========  ==========  ========================
clk       core and tiles    1.0 GHz     100 MHz     own source
ring_clk  configuration     200 MHz     100 MHz     asynchronous to clk
          ring
========  ================  ==========  ==========  ========================

The chip must provide both clocks from its own sources, free-running, with
no phase relation between them. ring_clk may run at any frequency up to
250 MHz, for which the figures counted in ring_clk periods hold
(:doc:`index`, section 4). Both must run while either reset is low
(section 6). The constraints of both modes assume 30 ps of setup uncertainty
and 8 ps of hold uncertainty on each clock, and a BUFx4_ASAP7_75t_R driving
each clock pin, like every other input. Jitter or skew beyond that uncertainty is
not covered. Setup is signed off at SS 0.63 V 100 C and hold also at FF
(:doc:`index`, section 4).

5.2 Latency and skew
--------------------

The port budgets of section 7 count from the mean clock arrival at the
block's registers, not from the clock pin, so the insertion delay of the
block's tree lies on the block's side of every budget. The recorded clock
figures are listed below.

==========================================  ==================  ====
Figure                                      Value               Run
==========================================  ==================  ====
Core clock latency at SS, registers and     446.1 to 548.7 ps   122
tile pins
Skew between the top's registers at SS      102.5 ps            122
Skew of the port registers, sign-off        11.0 ps             122
Insertion delay inside a tile, SS           207.2 to 275.2 ps   013
Insertion delay inside a tile, FF           127.0 to 164.9 ps   013
Clock tree cells of the top                 383                 121
==========================================  ==================  ====

The mean arrival of ring_clk at its registers is 220.7 ps at SS (run 122).


6 Resets
========

6.1 Requirements
----------------

rst_n resets the clk domain and ring_rst_n the ring_clk domain. Both are
asynchronous and active low. Each is synchronized by two flip-flops in its own
domain and by two more in the other domain, and every register then uses it as
a synchronous reset. The chip may assert and release either reset at any time,
but each must stay low for the length given below (:doc:`interface`, section
5.2).

==========  =====================================  =======  ==================
Reset       Minimum time low                       Nominal  Synchronized into
==========  =====================================  =======  ==================
rst_n       3 ring_clk periods plus 8 clk periods  23 ns    clk, ring_clk
ring_rst_n  3 ring_clk periods plus 3 clk periods  18 ns    ring_clk, clk
==========  =====================================  =======  ==================

Both clocks must run while either reset is low, because each length is counted
in edges of both clocks. The constraints bound the wire from each reset pin
to its first synchronizer stage at 1,500 ps for rst_n and 3,500 ps for
ring_rst_n, and do not check hold on either.

6.2 Behaviour
-------------

The outcome of each reset alone and of both together is given below
(:doc:`interface`, section 5.3).

================  ==============================================================
Reset             Outcome
================  ==============================================================
rst_n alone       The frame in progress is discarded. den_ready and ph_valid
                  are 0 from the cycle in which the synchronized reset is first
                  seen. The ring keeps shifting and updating. After the reset
                  the ring sends its whole configuration again, den_ready
                  rises once that set is complete in the core, and the frame
                  restarts at beat 0 of plane 0.
ring_rst_n alone  The ring registers and the ring-side configuration return to
                  their defaults, and ring_dout reads 0. The frame in progress
                  finishes with the configuration it started with. The ring
                  then sends the defaults as a complete set, which apply at the
                  next frame boundary.
Both together     As rst_n alone, with the defaults as the configuration. The
                  order in which the two resets rise is free.
================  ==============================================================

The chip must keep the following rules:

1. After every core reset the density source must restart at beat 0 of plane
   0, and the phase receiver must clear its beat count, because the streams
   carry no frame marker. Density beats offered between the fall of rst_n and
   the moment the synchronized reset is seen may be taken and are discarded.
2. After a ring reset the configuration is the default set (NVC 16, NU1 1,
   NU2 1, NU3 5, scale 1,024). A chip that uses other values must write them
   again.
3. The ring takes no shift or update while its synchronized reset is
   asserted. When ring_rst_n rises at least a setup time before a ring_clk
   edge, the third rising edge from there is the first that takes a shift or
   an update, and a release closer to the edge can add one more. A host that
   cannot place the release should lead its write with three pad words,
   which have no effect.

6.3 Verification
----------------

The reset runs of the testbench are listed below (:doc:`verification`,
sections 2 and 3). Each pulse lasts the minimum length, counted in clock
edges. All three pass on the RTL from zeros, all ones and three random
start states (:doc:`verification`, section 10.1).

==========  =========================================  ===========================================
Run         Drives                                     Checks
==========  =========================================  ===========================================
reset_core  rst_n pulsed while loading, solving and    no transfer in reset, den_ready low in the
            emitting, at random points                 first cycle after, the restarted frame is
                                                       exact
reset_ring  ring_rst_n pulsed while loading and        ring_dout reads 0 after the reset, the frame
            emitting, and 14 times while solving,      in progress is exact, the next frame runs
            0 to 13 ring_clk cycles after an update    with the last complete set, and REG0 to
                                                       REG3 read back as their defaults
reset_both  both resets from time zero, released at    the black frame and the seam plane after
            their minimum length in both orders, and   each reset are exact
            again while solving
==========  =========================================  ===========================================

The four-state reset check (``make check-reset-x``) holds both resets for
their minimum lengths from an unknown start and requires den_ready, ph_valid,
ring_dout and every scan_out bit to be known for 100 cycles of each clock
from the first edge after release (:doc:`verification`, section 6).


7 Interfaces
============

7.1 Density stream
------------------

The density stream carries three colour planes per frame, each of 4,096 beats
of four 12-bit samples in raster order, on den_data[47:0] under a valid and
ready handshake. den_ready rises only while a plane loads, and once it has
risen it stays 1 until the plane's last beat is taken. It is 0 while a plane
solves and emits, during a core reset, and after a core reset until a
complete configuration has reached the core. The format and order are given in
:doc:`interface`, section 2.

7.2 Phase stream
----------------

The phase stream returns each plane as 4,096 beats of four 10-bit phases in
the same raster order, on ph_data[39:0]. ph_ready may be held low for any
number of cycles, and no beat is lost, repeated or reordered. With ph_ready
held at 1 a plane leaves in 4,105 cycles. The format is given in
:doc:`interface`, section 3. A frame of three planes of 16 V-cycles takes
1,872,582 clk cycles, 1.87 ms at 1.0 GHz, with a source and a receiver that
never stall, counted as :doc:`index`, section 3, gives. From one frame's first
density beat to the next frame's it takes about 1,872,591.

7.3 Configuration ring
----------------------

The block's part of the chip's configuration ring is a chain of six 16-bit
registers, REG0 to REG5, from ring_din to ring_dout. With ring_en at 1 each
ring_clk edge shifts the chain by one word. With ring_en at 0, ring_upd sends
REG0 to REG3 to the core as one set, where a field changes, and loads REG4 and
REG5 with the status. The bound within which a set is complete in the core, and
the frame boundary at which it applies, are given in :doc:`interface`,
section 4.4. Registers, access
sequences and the cases in which requests meet are given in
:doc:`interface`, sections 4 and 6.

7.4 Port budgets
----------------

The outside delays that the constraints allow at each port are listed below.
An input may change up to its outside delay after the mean clock arrival at
the block's registers, and an output must be captured by chip logic that needs
no more than its outside delay before the next edge. The minimum outside delay
is 0 at every port, so hold is met for a chip path of zero delay. Every input
is timed as driven by a BUFx4_ASAP7_75t_R and every output with a load of
10 fF.

================================  ===  ========  ==========  ==========
Ports                             Dir  Clock     Functional  Shift
================================  ===  ========  ==========  ==========
den_valid, den_data[47:0]         in   clk       450 ps      4,000 ps
den_ready                         out  clk       450 ps      4,000 ps
ph_ready                          in   clk       550 ps      4,000 ps
ph_valid, ph_data[39:0]           out  clk       550 ps      4,000 ps
ring_en, ring_upd, ring_din       in   ring_clk  2,500 ps    4,000 ps
ring_dout                         out  ring_clk  2,500 ps    4,000 ps
scan_en                           in   clk       500 ps      4,000 ps
scan_in, scan_out, bits 0 to 3    in,  clk       500 ps      4,000 ps
and 5 to 20                       out
scan_in[4], scan_out[4]           in,  ring_clk  500 ps      4,000 ps
                                  out
rst_n                             in   clk       500 ps      4,000 ps
ring_rst_n                        in   ring_clk  2,500 ps    4,000 ps
================================  ===  ========  ==========  ==========

The shift figures are 40% of the 10 ns shift period. In shift mode both
resets are bounded at 5,000 ps to their first synchronizer stage. Sign-off met
every budget in both modes at every corner (run 122), and the flat timing of
both levels kept every tile port within its own budget (run 204).


8 Scan
======

8.1 Chains
----------

The block has 21 scan chains, each on its own pin pair of scan_in[20:0] and
scan_out[20:0]. The chains are stitched in the layout. Their assignment and
lengths are listed below. The lengths of the top's own chains are traced
through the routed DEF of run 121, and those of the tiles come from the tile
of run 015 (:doc:`verification`, section 11).

=========  ==========================  ===========  ======================
Bits       Chains                      Shift clock  Flops per chain
=========  ==========================  ===========  ======================
[3:0]      cps_top core chains 0 to 3  clk          2,884, 2,890, 2,877,
                                                    2,877 (ECO top; 2,877
                                                    each in release 1.0)
[4]        cps_top ring chain          ring_clk     220 (ECO top; 200 in
                                                    release 1.0)
[8:5]      u_tile_nw chains 0 to 3     clk          2,962, 2,962, 2,962,
                                                    2,960
[12:9]     u_tile_ne chains 0 to 3     clk          as u_tile_nw
[16:13]    u_tile_sw chains 0 to 3     clk          as u_tile_nw
[20:17]    u_tile_se chains 0 to 3     clk          as u_tile_nw
=========  ==========================  ===========  ======================

The longest chain has 2,962 flops, so a full load takes 2,962 shift cycles,
29.6 us at 100 MHz. The scan shift check of run 122 shifted patterns through
all 21 chains of the routed top, whose core chains hold 2,877 flops each and
whose ring chain holds 200.

8.2 Shift mode
--------------

In shift mode scan_en is held at 1, clk and ring_clk run at 100 MHz, and every
clock gate is open. The ring chain shifts on ring_clk and every other chain on
clk. The shift check ran both clocks on the same edges, and the shift
constraints time them as two separate clocks with the crossings between them
bounded as in functional mode. Shift setup slack at SS is +218.0 ps at the
top (run 122) and +4,803 ps in the tile (run 018). Capture and at-speed test
are not characterized.

8.3 Functional mode
-------------------

In functional operation scan_en must be held at 0. scan_out is valid only in
shift mode. In functional mode each bit repeats the last flop of its chain,
carries no function and must not be used. The functional constraints waive
setup from every scan_in bit and to every scan_out bit, so that the chains to
the far tiles are not timed at 1.0 GHz, and keep hold checked. ``make
check-scan-functional`` proves the waiver on the routed netlists (run 017).
The sweeps run matched the model in every phase word with a new random bit on
every scan_in bit in every cycle, and failed as expected with scan_en at 1 for
4 cycles.


9 Hand-off views
================

The block is handed over as the views below. ``make handoff`` builds them
from the routed databases of both levels into one folder (``build/handoff/``
by default), checks each view as it is written and stops at the first check
that fails. It never starts a layout run. The views and the way each is made
are listed below.

=======  =========================================  ============================================
View     Contents                                   Made by
=======  =========================================  ============================================
GDS      cps_tile, and cps_top with the one tile    copies of the flow's GDS; the top's holds
         GDS placed four times                      the tile's cells once, at the DEF's four
                                                    placements
LEF      abstracts of cps_tile and cps_top:         write_abstract_lef with every used layer
         outline, pins, obstructions                blocked; the top's cut to the L, with the L
                                                    as an OVERLAP polygon
Liberty  cps_tile and cps_top at slow, typical      write_timing_model, one corner a session,
         and fast                                   from the functional SDC less
                                                    set_driving_cell; the top links the tile's
                                                    view of the same corner
Netlist  cps_tile and cps_top, with and without     write_verilog, taps, fill and decaps left
         supply pins                                out
SPEF     cps_tile and cps_top at each corner        OpenROAD's extraction of the routed DEF with
                                                    the kit's rules and via resistances, as at
                                                    sign-off, one file copied to every corner
SDC      both levels, func and shift, at each       write_sdc after the committed SDC, read on
         corner, in plain SDC; the tile's port      the routed DEF and SPEF at one corner a
         budget, versions 1 and 2                   session; budgets copied, version 2 the port
                                                    section of the tile's SDC
Timing   flat timing of both modes at SS and FF:    make flat-timing, and again against version 1
         worst paths, port slack against budget     for the windows behind version 2
=======  =========================================  ============================================

The slow corner (SS, 0.63 V, 100 C) is used for setup and the fast corner
(FF, 0.77 V, 0 C) for hold, and the typical corner (TT, 0.70 V, 25 C) is
included as well. The three SPEF files of a level are the same file, because
the kit's extraction rules hold a single RC model. The router's own
extraction is not handed over, because it differs by up to 3.4 fF a net
from the sign-off command's and moves the tile's worst setup slack by 4.8 ps.

The LEF's SIZE is the bounding box, 801.9 x 251.1 um. No obstruction, pin or
OVERLAP shape lies in the notch on any layer. The kit's technology LEF has no
OVERLAP layer, so a reader that takes it drops the polygon with a warning,
and the L still follows from the obstructions. The Liberty views leave out
the exceptions that name ``-to`` or ``-through`` points, such as the setup
false paths to scan_out, so they are tighter than the SDC there.

A README in the folder marks the views of a level whose layout no whole
sign-off run has passed. A manifest lists every file with the runs of the
databases behind it, the commit that made it and its SHA-256 checksum.

9.1 Constraints
---------------

The SDC files are plain SDC, in ps and fF, and a timer reads them without
any other Tcl or SDC file. They are named LEVEL_MODE_CORNER.sdc
(``cps_top_func_slow.sdc``, for example). The committed SDC counts every
port delay from the mean clock arrival at the level's registers, and that
arrival differs between corners, so each file holds one mode at one corner.
It is the committed SDC read on the routed level at that corner and written
back with every clock propagated and every port delay given a
``-reference_pin``, the register nearest the mean arrival of its clock. The
header of each file names that register and both arrivals. The budget files
keep the committed form, which needs the sign-off command's clock-arrival
procedures, and are records of the budget rather than constraints for the
chip's timer.

The kit's sequential Liberty files give the falling clock arc of every ICG
cell the condition ``(ENA) + (!ENA * SE)``. With scan_en held high, as in
shift mode, an OpenSTA-based timer then passes no rising edge through a
gate. The sign-off command's timer leaves that condition out, and so do the
sessions below. With the kit's files unchanged, the tile's shift mode finds
another reference register and its setup slack moves by up to 2.6 ps, so the
chip's timer must treat these cells the same way.

``make handoff`` times each plain SDC with the hand-off netlist, SPEF,
Liberty and abstracts alone, in a session that reads no file of the sign-off
command, once in OpenROAD, the sign-off command's timer, and once in the
router. It compares the worst slack and path of each check with the sign-off
command's timing of the same DEF. Each OpenROAD figure must lie within 1 ps
of sign-off, on the same worst path, or the hand-off stops. The router's
figures are given for comparison only, because its delay calculation alone
puts the top's worst setup path 1.25 ps from OpenROAD's, with the sign-off
command's own constraints as well. The check takes the latest report of the
sign-off command that names the DEF by its checksum, from
``HANDOFF_TIMING_REPORTS`` (every report under ``build/signoff/`` by
default), and fails where there is none.

The figures at the slow corner (setup) and the fast corner (hold) are listed
below in ps, against the tile's sign-off (run 018) and ``signoff run
signoff/cps_top.toml --only timing`` on the top of run 122. Each worst path
is the one of the sign-off report. Hold at slow, setup at fast and both
checks at typical agree with sign-off in the same way, and the hand-off
folder lists all 24 figures (``sdc/timing_check.txt``).

========  =====  ===========  ========  ========  ========  ========================================
Level     Mode   Check        Sign-off  OpenROAD  Router    Worst path
========  =====  ===========  ========  ========  ========  ========================================
cps_tile  func   setup, slow  23.275    23.276    23.317    sq_cmd_op[0] to cmd_op[0]
cps_tile  func   hold, fast   9.979     9.979     9.977     within g_lane[0].u_lane.s3_radicand
cps_tile  shift  setup, slow  4803.053  4803.053  4803.153  scan_in[0] to hy_data[8]
cps_tile  shift  hold, fast   9.979     9.979     9.977     within g_lane[0].u_lane.s3_radicand
cps_top   func   setup, slow  23.082    23.082    21.835    u_coarse.u_operator, draw_q to dd_cross
cps_top   func   hold, fast   12.505    12.505    12.490    u_right_operator.factor_y to u_lane
cps_top   shift  setup, slow  218.017   218.017   217.966   rst_n to u_core_reset_sync.stage[0]
cps_top   shift  hold, fast   12.505    12.505    12.490    u_right_operator.factor_y to u_lane
========  =====  ===========  ========  ========  ========  ========================================

For the ECO top of release 1.1, ``make handoff`` after the clean run 129
compared the same figures with the sign-off run of ``signoff/cps_top_eco.toml``
in that run (the tile's rows are unchanged). All 24 OpenROAD figures lie
within 0.001 ps of sign-off, on the same worst paths; the router's within
0.514 ps.

===========  =====  ===========  ========  ========  ========  ==========================================
Level        Mode   Check        Sign-off  OpenROAD  Router    Worst path
===========  =====  ===========  ========  ========  ========  ==========================================
ECO cps_top  func   setup, slow  20.463    20.463    19.949    u_coarse.u_ctrl.center_pair[3] to
                                                               u_coarse.u_lane.s1_dd[20]
ECO cps_top  func   hold, fast   12.514    12.514    12.500    u_right_operator.factor_y[4] to u_lane
ECO cps_top  shift  setup, slow  214.066   214.066   214.027   rst_n to u_core_reset_sync.stage[0]
ECO cps_top  shift  hold, fast   12.514    12.514    12.500    u_right_operator.factor_y[4] to u_lane
===========  =====  ===========  ========  ========  ========  ==========================================


10 Open items
=============

Both levels are signed off (runs 022 and 133), and no item is open. The
weaknesses of release 1.3.1 are listed in the README and in
:doc:`design_review`, section 6: the top's clock skew (49.9 ps) and the hold
buffers that the scan stitching causes are not fixed at their cause, and flat
hold at FF is +6.9 ps (run 208). Dynamic
drop and current density are not checked.
