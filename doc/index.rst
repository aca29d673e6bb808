===========================
Androsace-CPS specification
===========================

Androsace-CPS is the caustic phase solver of the light-steering projector
processor. For each colour plane of a frame it takes a 128x128 map of 12-bit
target densities and returns the 128x128 pattern of 10-bit phases that the phase
modulator needs to form that density. The block solves the Monge-Ampere equation
det(D²u) = f for the transport potential u by nonlinear (FAS) multigrid. It then
subtracts the paraxial reference u_ref = (x² + y²)/2, scales the result to phase
and wraps it to 10 bits. The arithmetic is defined exactly in :doc:`numerics`,
and the reference model (``model/cps_model.py``) follows it bit for bit.

Two senses of colour occur in the design. A frame has three colour planes,
numbered 0 to 2, which are solved one after another. Inside the solver, red and
black are the two point colours of the smoother, (R + C) mod 2 with red = 0.
Where the context leaves doubt, this document says colour plane or point colour.


1 Structure
===========

1.1 Levels and instances
------------------------

The design has two levels. Four instances of one hardened partition, cps_tile,
each own one 64x64 quadrant of the finest grid (level 0). The top, cps_top,
holds the coarse levels, the control and the streams. The tile instances are
listed below.

=========  ========  =======  ==========  ============
Instance   Module    tile_id  Grid rows   Grid columns
=========  ========  =======  ==========  ============
u_tile_nw  cps_tile  0        0 to 63     0 to 63
u_tile_ne  cps_tile  1        0 to 63     64 to 127
u_tile_sw  cps_tile  2        64 to 127   0 to 63
u_tile_se  cps_tile  3        64 to 127   64 to 127
=========  ========  =======  ==========  ============

Each tile works in local coordinates, with (0, 0) at the outer corner of the
grid and (63, 63) at its centre. One RTL and one layout therefore serve all four
placements. The top maps local to global coordinates by mirroring, and the
static input tile_id gives the tile its point-colour phase (:doc:`tile`). A tile
contains eight banks, two smoother lanes (parameter LANES, 2 by default, 1
accepted), a residual-restriction unit, a prolongation unit and the halo
buffers of its two inner edges. cps_tile is instantiated with no parameter
override.

The top contains the units in the following table.

========  =============  ==========================================  ===================
Instance  Module         Function                                    Specified in
========  =============  ==========================================  ===================
u_vseq    cps_vseq       frame and colour loop, normalizing factor,   :doc:`top`
                         V-cycle commands
u_coarse  cps_coarse     levels 1 to 3, top lane, operator pass,     :doc:`coarse`
                         gather and scatter
u_halo    cps_halo_xchg  relay of the hx, hy and corner halo links   :doc:`tile`
u_loader  cps_loader     density stream to the tiles, sample sum     :doc:`top`
u_phase   cps_phase      potentials to the phase stream              :doc:`top`
u_ring    cps_ring       configuration ring and its crossing to clk  :doc:`top`
========  =============  ==========================================  ===================

The plan estimated 25,000 cells for a tile with two lanes and 17,600 for the
top's own logic. Synthesis replaces those estimates with the counts below,
which are the specification's figures from now on. The lane count was chosen
from the first synthesis of the tile: one lane per tile saved only 2,129 of
60,059 cells (3.5%), because registers, not lanes, set the tile's size, and it
would add about 4,240 cycles to every V-cycle and put the frame over 2 ms
(section 3). LANES therefore stays at 2.

==========================  ===========  ==========  ======================
Level                       Estimate     Synthesis   Registers
==========================  ===========  ==========  ======================
cps_tile, LANES = 2         25,000       47,090      11,845
cps_top, own logic          17,600       47,943      11,708
Whole design                117,600      236,303     59,088
==========================  ===========  ==========  ======================

Both levels stay under the sign-off size limits (75,000 and 95,000 cells,
buffers and ties aside). The tile figure is that of run 011; the top figure
comes from the synthesis of run 121, with the over-relaxation at level 3. Most registers hold the
halo lines, the lane and residual pipelines and the coarse unit's line buffer
and tag line (:doc:`tile`, :doc:`coarse`).

1.2 Memories
------------

All 36 memories are single-port ASAP7 fakeram macros, each instantiated behind
a project wrapper (cps_ram_*). Every stored point is 32 bits, the potential
v[19:0] above the right-hand-side code rho[11:0]. The macros are listed below,
and the word maps are given in :doc:`tile` and :doc:`coarse`.

================  ============  =====  =========================  ===============
Macro             Words x bits  Count  Contents                   Points per word
================  ============  =====  =========================  ===============
fakeram_256x64    256 x 64      32     level 0, 8 banks per tile  2
fakeram7_256x256  256 x 256     2      level 1, one per point     8
                                       colour
fakeram_256x128   256 x 128     1      level 2                    4
fakeram7_128x64   128 x 64      1      level 3                    2
================  ============  =====  =========================  ===============

The kit ships no simulation model of fakeram7_128x64, so the project provides
one in ``models/``. The models in ``models/`` write the addressed word, while
the kit's own fakeram models OR a write into the old contents. No simulation of
the project may depend on either behaviour.


2 Data flow of a frame
======================

A frame is three colour planes in the order 0, 1, 2. Each plane passes through
three phases:

1. Load. 4,096 density beats of four samples arrive on the den\_ stream in
   raster order. The loader writes each beat into the banks of the tile that
   holds it, with v = 0 and rho equal to the sample, and sums the plane's
   16,384 samples. The sequencer then derives the normalizing factor s from
   the sum.
2. Solve. The sequencer runs NVC V-cycles. The tiles run level 0 in lockstep
   from its commands, and the top lane runs levels 1 to 3 while the tiles
   wait. A V-cycle smooths at level 0, restricts into level 1 and forms the
   coarse right-hand side there, and continues down to level 3 the same way.
   After the sweeps at level 3 it prolongs and post-smooths back up to level 0.
3. Emit. The phase unit reads the potentials in raster order, scales and wraps
   them, and sends 4,096 beats of four phases on the ph\_ stream.

den_ready is low while a plane solves and emits, so the next plane loads only
after the last phase beat of the previous one has been accepted. After plane 2
is emitted, plane 0 of the next frame loads. A plane whose samples sum to zero
is not solved, and every phase of it equals PHASE_OFFSET. The V-cycle order is given in
:doc:`numerics`, the commands in :doc:`top` and the stream formats in
:doc:`interface`.


3 Throughput
============

Each lane retires one point update per cycle. The tiles smooth level 0 with two
lanes each, one 64-bit word per cycle, while the top has a single lane for
levels 1 to 3. Every coarse level gets an operator pass of its own, which forms
the FAS right-hand side after restriction and before smoothing. The budget per
V-cycle with the default sweep counts (one pre-sweep and one post-sweep at
levels 0 to 2, five over-relaxed sweeps at level 3) is given by step in the following
table. The estimate follows the architecture plan with the operator passes
added. The counts as built are the cycles that each command took in the
second V-cycle of the workload run (:doc:`tile`, :doc:`coarse`). Where the
tiles and the top work at the same time, the longer of the two is counted.

=============================================  =========================  ==========  ========
Step                                           Commands                   Estimate    As built
=============================================  =========================  ==========  ========
Level-0 smoothing                              4 x SMOOTH in the tiles    4,200       4,240
Level-0 restriction, level-1 operator passes   RESTRICT in the tiles,     6,225       6,666
                                               GATHER
Level-1 smoothing                              4 x SMOOTH                 8,300       8,540
Level-1 restriction, level-2 operator passes   RESTRICT 1 to 2            5,925       4,387
Level-2 smoothing                              4 x SMOOTH                 3,600       2,272
Level-2 restriction, level-3 operator passes   RESTRICT 2 to 3            2,700       1,568
Level-3 smoothing                              10 x SMOOTH                4,500       3,110
Prolongation from level 3 to level 2           PROLONG 3 to 2             1,050       1,280
Prolongation from level 2 to level 1           PROLONG 2 to 1             4,125       2,996
Prolongation from level 1 to level 0           SCATTER, PROLONG in the    2,075       3,215
                                               tiles
Sequencer, COMMIT and barriers                                            not         about
                                                                          counted     223
Total per V-cycle                                                         42,700      38,497
=============================================  =========================  ==========  ========

Load, the normalizing factor and emit add 8,242 cycles per plane (46,739 less
38,497). The bench run workload measures the throughput: it prints the cycles
of one plane with one V-cycle (color_cycles), counted from the edge that takes
the plane's first density beat to the edge that takes its last phase beat, and
the cycles added by a second V-cycle (vcycle_cycles). The frame time of three
planes of 16 V-cycles is derived below from those figures. Measured at the
ports from one frame's first density beat to the next frame's, it is about
1,872,591 cycles (:doc:`top`, section 1.4).

==========  =================================  ==============  =========
Basis       Cycles per frame                   Time (1.0 GHz)  Against
                                                               2 ms
==========  =================================  ==============  =========
Estimate    3 x (8,200 + 16 x 42,700)          2.07 ms         +3.7%
Measured    3 x (46,739 + 15 x 38,497)         1.87 ms         -6.4%
==========  =================================  ==============  =========

The measured frame takes 1,872,582 cycles against the goal of 2,000,000. The
coarse levels take about 88% of a V-cycle, because the single top lane and the
single port of each coarse macro set their rate. This also explains the
difference from the 0.8 ms that was first estimated for two lanes per tile.
With one lane per tile (LANES = 1), level-0 smoothing doubles and adds about
4,240 cycles per V-cycle, which would put the frame at about 2.08 ms.


4 Clocks and modes
==================

The block has two clock domains, listed below.

========  =========  ========================  ===============================
Clock     Frequency  Domain                    Timing
========  =========  ========================  ===============================
clk       1.0 GHz    core, tiles and top       setup at SS 0.63 V 100 C,
                                               hold also at FF
ring_clk  200 MHz    configuration ring        asynchronous to clk
========  =========  ========================  ===============================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks. The
figures that :doc:`interface` counts in ring_clk periods alone (the age of a
status snapshot and the first access after a reset) hold for any ring_clk up
to 250 MHz with clk at 1.0 GHz. Those that count periods of both clocks (the
configuration bounds and the reset lengths) hold at any frequency. Two modes
are timed. In func both clocks run at their own frequency. In shift, clk and
ring_clk both run at 100 MHz and scan_en is 1. The top's clock tree drives the
clock pins of the four tiles and the top's own registers and macros, and the
insertion delay inside a tile is taken from the tile's timing views. Signals
cross between ring_clk and clk only through cps_sync for level signals, or as
held data qualified by a synchronized handshake (:doc:`top`).


5 Resets
========

rst_n resets the clk domain and ring_rst_n the ring_clk domain. Both are
asynchronous active-low inputs. Each is synchronized by cps_sync in its own
domain and also into the other domain, and every register then uses it as a
synchronous reset, because the ASAP7 scan flops have no asynchronous reset.
cps_clock_gate passes the clock while its domain's reset is asserted, so that
registers behind a gate are cleared too. The gates of the SRAMs stay shut in
reset, because the macros have no reset. Inside each tile the logic behind the
input port registers takes the reset through one more register
(:doc:`tile`, section 14).

Either reset returns both ends of the configuration crossing to idle, and the
core reset alone both ends of the status crossing. After
either reset ends, the ring side sends its whole configuration again, and the
core applies only complete sets, at a frame boundary. A core reset discards the
frame in progress, and den_ready stays low until the first complete set has
arrived. No port accepts a transfer while the logic behind it is in reset. The
behaviour of each reset alone and of both together, and the minimum lengths,
are specified in :doc:`interface`.


6 Scan
======

The design has full scan with clock gating. Each clock gate passes the clock
while scan_en is 1: the gates of the RTL (SRAMs and units) take scan_en at
their SE pin, and the gates that synthesis puts in are joined to scan_en after
the floorplan, which the tile's floorplan check holds. The chains are stitched
in the layout, so the scan outputs are tied to 0 in the RTL and scan_en drives
only the clock gates. The chains are listed below.

=============  ======================  ===========  ===============
Chains         Count                   Shift clock  Pins at the top
=============  ======================  ===========  ===============
cps_tile core  4 per tile, 16 in all   clk          16
cps_top core   4                       clk          4
cps_top ring   1                       ring_clk     1
=============  ======================  ===========  ===============

Each of the 21 chains at the top has its own pin pair in scan_in[20:0] and
scan_out[20:0]. The assignment of chains to bits is given in :doc:`interface`.
Because the ring chain holds only ring_clk registers, no chain crosses between
the clock domains.


7 Power and IR drop
===================

The static IR-drop analysis assumes the SRAM power given below for each
instance. The SRAM Liberty views are typical-only, so every IR-drop figure that
rests on them is an estimate.

================  ==================  =====  ==========
Macro             Power per instance  Count  Total
================  ==================  =====  ==========
fakeram_256x64    3 mW                32     96 mW
fakeram7_256x256  9 mW                2      18 mW
fakeram_256x128   5 mW                1      5 mW
fakeram7_128x64   2 mW                1      2 mW
================  ==================  =====  ==========

The memories draw 121 mW in all. The activity of the standard cells comes from
the workload run.

The static IR drop is at most 3% of the supply per rail. Because the drops of
the two levels add, the limit is divided into 1.0% inside a tile, measured
from its M6 supply pins, and 2.0% at the top, from the supply straps on M9 down
to the tile pins. The tile takes the smaller part because its grid spans only
its own outline, while the top grid carries the current of all four tiles
across the whole L.


8 Implementation targets
========================

Both levels are held to the targets below. The floorplan, the outline and the
pin sides are derived in :doc:`floorplan`.

===========================  ==================  ==================
Target                       cps_tile            cps_top
===========================  ==================  ==================
Signal routing layers        M1 to M6            M1 to M7
Supply                       pins on M6          straps on M8, M9
Static IR drop               1.0%                2.0%
SLVT share of cells          at most 32%         at most 32%
Utilization at RTL freeze    52%                 about 55%
Outline                      rectangle           L with notch
===========================  ==================  ==================

The SLVT share is counted for each level on its own netlist. The top's figure
of 55% applies to the top area beside the notch and is an estimate.

8.1 RTL freeze
--------------

The RTL is frozen at the revision in which prolongation waits for the diagonal
tile's corner point (commit a2842a3). At 52% utilization of cells, taps and
banks the tile's die is 258.714 x 104.220 um, and the top's L, drawn from three
tile widths, two tile heights and 12 um channels, has a bounding box of
802.440 x 251.100 um with the notch corner at (401.220, 125.550)
(:doc:`floorplan`, run 111). The tile routed against port budget version 2
has a die of 258.606 x 104.220 um (run 015), and the top's bounding box is
801.900 x 251.100 um (run 115). From the freeze on, an RTL change needs a reason
from a report, a review or a failing test. The changes made since are listed
below.

==========================================  ==========================================
Change                                      Reason
==========================================  ==========================================
Assertions wait for four low reset cycles   gate-level runs from random start states
                                            fired them before reset had acted
Level 3 over-relaxed by 27/16, its          design review S1: 26.3% of the lowest mode
restricted residual's mean removed, NU3 5   of the ramp was left after 16 V-cycles
by default (cps_coarse, the ring's          (model test test_ramp_lowest_mode, run 300)
defaults)
==========================================  ==========================================


9 Departures from the architecture plan
=======================================

This specification refines the Androsace-CPS architecture plan, revision 2. It
departs from the plan where the table below says, each time on purpose.

==================  ==================================  ==================================  ======================================
Topic               Plan, revision 2                    This specification                  Reason
==================  ==================================  ==================================  ======================================
Halo data           64-bit halo links                   line messages of 29 bits (hx)       A line message needs only the two
                                                        and 48 bits (hy) and a separate     20-bit potentials of a word with their
                                                        21-bit corner link                  index, and the corner point goes to
                                                                                            the diagonal tile, which neither line
                                                                                            link reaches. Fewer wires cross the
                                                                                            strip under the notch.
Coarse operator     FAS term formed during the first    a separate operator pass at each    The operator at a point reads the
                    pre-smoothing half-sweep            coarse level before it is smoothed  restricted potentials of both point
                                                                                            colours, and the first half-sweep
                                                                                            overwrites the red points before the
                                                                                            black points' term is formed.
Top lane words      whole 8-point level-1 words         each word split into groups with    Eight points in series through one
                                                        re-reads and merged writes          lane exceed the 20-cycle limit from
                                                                                            read to write-back.
Top half-sweep      one-row buffer of old words         line buffer of column pairs         The restriction pass needs four rows
rule                                                                                            of neighbours anyway, so one structure
                                                                                                serves every pass (:doc:`coarse`).
Configuration       resent after a core reset           resent after either reset, partial  A ring reset that ended after the core
after reset                                             sets discarded, complete sets       reset could leave the sequencer
                                                        applied at a frame boundary         waiting for good.
Core reset in       not specified                       frame discarded, the source         The streams carry no frame marker.
mid-frame                                               restarts at beat 0 of plane 0
Zero-sum plane      not specified                       no solve, every phase equals        The normalizing factor is undefined.
                                                        PHASE_OFFSET
Level-3 smoothing   four red-black sweeps               five sweeps over-relaxed by 27/16,  Plain sweeps at the coarsest level
                                                        the mean of the restricted          left a quarter of the lowest mode
                                                        residual removed                    after 16 V-cycles, and the mean keeps
                                                                                            the constant from drifting.
==================  ==================================  ==================================  ======================================

The faults behind these changes are listed in :doc:`design_review`.


10 Documents
============

.. toctree::
   :maxdepth: 2

   numerics
   tile
   top
   coarse
   interface
   floorplan
   verification
   power
   integration
   design_review
