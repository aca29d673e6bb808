=================
Integration notes
=================

Androsace-CPS is delivered as one hard block, cps_top, with the four cps_tile
instances merged into it. It has an L-shaped outline, one supply (VDD and VSS),
two clocks and four interfaces: the density stream, the phase stream, the
configuration ring and scan. These notes give what the chip must provide and
keep. The function is described in :doc:`index`, and every port and register is
specified in :doc:`interface`.


1 Ports and budgets
===================

The ports are grouped by interface below. The budget is the part of the clock
period that the chip may use outside the block, in both directions. An input
may arrive up to the budget after the clock edge at the block's clock pin, and
an output must be captured by chip logic that needs no more than the budget
before the next edge. The minimum outside delay is 0 in both directions, so
hold is met for a chip path of zero delay.

==========  =================================  =========  =============  ======  ====
Interface   Ports                              Direction  Clock          Budget  Pins
==========  =================================  =========  =============  ======  ====
Core clock  clk                                in                                1
Core reset  rst_n                              in         async          500 ps  1
Density     den_valid, den_data[47:0]          in         clk            450 ps  49
Density     den_ready                          out        clk            450 ps  1
Phase       ph_valid, ph_data[39:0]            out        clk            550 ps  41
Phase       ph_ready                           in         clk            550 ps  1
Ring        ring_clk                           in                                1
Ring        ring_rst_n                         in         async          2.5 ns  1
Ring        ring_en, ring_upd, ring_din[15:0]  in         ring_clk       2.5 ns  18
Ring        ring_dout[15:0]                    out        ring_clk       2.5 ns  16
Scan        scan_en, scan_in[20:0]             in         clk, ring_clk  500 ps  22
Scan        scan_out[20:0]                     out        clk, ring_clk  500 ps  21
==========  =================================  =========  =============  ======  ====

The budgets above hold in the functional mode (func). In the scan shift mode
every port has a budget of 4.0 ns of the 10 ns shift period. Every input is
timed as driven by a BUFx4_ASAP7_75t_R cell, and every output drives a load of
10 fF. The reset inputs are asynchronous and synchronized inside the block, so
their budget only bounds the path to the first synchronizer stage. The ring
chain of scan is clocked by ring_clk and the other chains by clk.

Both streams use valid/ready handshakes, and a beat is transferred in every
cycle in which valid and ready are both 1. The block never drops or reorders a
phase beat while ph_ready is low. Stream formats and order are given in
:doc:`interface`.


2 Outline and pins
==================

The outline is the block's bounding box less its northeast quarter, which is
left to the secure media block. The exact outline and pin positions are in the
LEF view, and their derivation is in :doc:`floorplan`.

Pins are placed on two edges only, as the following table shows.

=====================================  ====================================
Pins                                   Edge
=====================================  ====================================
clk, rst_n, ``den_``, ``ring_``, scan  west, at the west end of the
                                       channel between NW and SW
``ph_``                                south, at the south end of the
                                       channel between SW and SE
=====================================  ====================================

The two edges of the notch carry no pins, and neither do the other edges. The
chip must route the density, ring and scan signals to the west edge and take
the phase signals from the south edge.


3 Supply
========

The block has one supply, VDD and VSS, with no power domains. Its own power
grid uses M8 and M9 over the whole L, and the chip connects to the block's M9
straps. Each tile joins the top grid through its supply pins on M6. The block
uses signal routing up to M7.

The static IR drop inside the block is limited to 3% per rail, counted from the
supply bumps down to the standard cells. The limit is divided into 2.0% in the
top grid and 1.0% inside each tile (:doc:`index`). The drop in the package and
in the bumps themselves is outside this limit.

The top's share assumes that the chip feeds the block through a flip-chip
micro-bump array placed over the L. The array is listed below.

=================================  ==========================================
Item                               Requirement
=================================  ==========================================
Bump pitch, each rail              43.2 um in x and in y
Offset of VSS from VDD bumps       21.6 um in x and in y
Pad on M9                          16 x 16 um, square
Array position                     centred on the L's bounding box
Bumps                              only where the whole pad lies inside the L
=================================  ==========================================

The nearest bumps of opposite rails are 30.5 um apart, which is within the
range of fine-pitch micro-bump processes. Each pad must connect to every M9
strap of its own rail that runs under it. At the block's 287 mW (typical corner,
0.70 V) the 84 VDD and 63 VSS bumps carry about 4.9 and 6.5 mA each. A chip that
uses a coarser bump pitch, or C4 bumps, must add its own redistribution layer
over M9, because the kit's M9 has the sheet resistance of M7, and must then
repeat the block's drop analysis at its bump sites. The feed points used in
sign-off are generated from these figures by scripts/bump_sources.py.


4 Clocks
========

clk runs at 1.0 GHz and ring_clk at 200 MHz. The two clocks are asynchronous to
each other, and the block needs no phase relation between them. In the scan
shift mode both run at 100 MHz. The block contains its own clock tree from each
clock pin, and its insertion delay is given in the Liberty view.


5 Resets
========

The chip must keep the following rules. The minimum lengths and the behaviour of
each reset are specified in :doc:`interface`.

1. rst_n and ring_rst_n are asynchronous and active low. Each must stay low for
   at least its minimum length.
2. clk and ring_clk must both run while either reset is low, because each reset
   is also synchronized into the other clock domain and its minimum length is
   counted in cycles of both clocks.
3. After rst_n rises, den_ready stays low until the block has received a
   complete configuration over the ring. The ring side sends it without any
   action by the chip, provided that ring_clk runs and ring_rst_n is high.
4. A core reset (rst_n) in mid-frame discards the frame in progress. The density
   source must restart at beat 0 of colour plane 0, and the phase receiver must
   clear its beat count and drop the phases of the discarded frame.
5. A ring reset (ring_rst_n) alone does not stop the frame in progress. It
   returns the configuration to the defaults, which the block applies at the
   next frame boundary. A chip that uses other values must shift them in again
   after the ring reset.


6 Configuration
===============

The block's part of the chip's configuration ring is six 16-bit registers,
REG0 to REG5, between ring_din and ring_dout. REG0 to REG3 hold configuration
and REG4 and REG5 return status. The fields and defaults are given in
:doc:`interface`. A configuration is written as follows:

1. With ring_en at 1, shift the chain until REG0 to REG3 hold the new words.
   Every ring_clk edge moves each word one register toward ring_dout, so the
   word for REG3 is shifted in first of the four. The words that land in REG4
   and REG5 are not used.
2. With ring_en at 0, assert ring_upd for one ring_clk cycle. The block copies
   REG0 to REG3 as one set, sends the set to the core and loads REG4 and REG5
   with the current status.
3. To read the status, shift the chain with ring_en at 1. REG5 appears at
   ring_dout first.

A new set takes effect at the next frame boundary, before colour plane 0 loads,
and the frame in progress keeps the set it started with. Because ring_upd
always copies REG0 to REG3, a status read must shift the intended
configuration in ahead of it.


7 Scan
======

The block has 21 scan chains, each with its own bit of scan_in[20:0] and
scan_out[20:0]: four core chains of the top, one ring chain and four chains in
each tile. The assignment of chains to bits is given in :doc:`interface`, and
the chain lengths follow from the stitched netlist. In the shift mode scan_en is 1
and clk and ring_clk run at 100 MHz. The ring chain is clocked by ring_clk and
the others by clk. In functional operation scan_en must be held at 0.


8 Hand-off views
================

The block is handed over as the views listed below. They are built from the
routed top by the project's Makefile.

=========  ================================================  =================
View       Contents                                          Corners
=========  ================================================  =================
GDS        cps_top with the four tiles merged
LEF        abstract of cps_top: L outline, pins,
           obstructions
Liberty    timing model of cps_top                           slow (SS 0.63 V
                                                             100 C) and fast
                                                             (FF)
Netlist    gate-level Verilog of cps_top and cps_tile, with
           scan chains stitched
SPEF       extracted parasitics of cps_top and cps_tile      slow and fast
SDC        constraints of cps_top for func and shift
=========  ================================================  =================

The slow corner is used for setup and the fast corner for hold. Views taken
from a database that has not passed sign-off are marked as such in the README.
