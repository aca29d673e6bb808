Top level (cps_top)
===================

The top holds the control of the solver and its three interfaces. The
sequencer runs the frame, plane and V-cycle loops and commands the four tiles
and the coarse levels. The loader and the phase unit connect the two streams to
the tiles, and the ring unit carries the configuration in from the ring clock
and the status back. The coarse levels are described in :doc:`coarse` and the
halo relay in :doc:`tile`.

The top's own units are listed below, one module each.

=================  =========  ===================================================
Module             Instance   Function
=================  =========  ===================================================
cps_vseq           u_vseq     plane loop, normalizing factor, V-cycle commands,
                              status
cps_loader         u_loader   density stream to the tiles' ld\_ ports, plane sum
cps_phase          u_phase    po\_ reads in raster order, scale, wrap, ph\_ stream
cps_ring           u_ring     ring unit: chain and both crossings
cps_ring_chain     u_chain    ring registers REG0 to REG5, ring-side configuration
cps_cdc_send       (2)        source end of a four-phase crossing with held data
cps_cdc_receive    (2)        destination end of that crossing
cps_sync           (4 + 4)    two-flop synchronizer, for resets and handshakes
cps_clock_gate                clock gate wrapper (used in the tiles and relay)
cps_ram_256x256    (2)        wrapper of fakeram7_256x256 (level 1)
cps_ram_256x128    (1)        wrapper of fakeram_256x128 (level 2)
cps_ram_128x64     (1)        wrapper of fakeram7_128x64 (level 3)
=================  =========  ===================================================


1 Sequencer
-----------

1.1 Plane loop
~~~~~~~~~~~~~~

The sequencer handles one plane at a time in the states below. The plane
number counts 0, 1, 2 and wraps to 0 at the end of a frame, when the frame
count is incremented.

===============  =============================================================
State            Action
===============  =============================================================
S_CLEAR          send CLEAR to the tiles
S_CLEAR_WAIT     wait for sq_done from all four tiles
S_LOAD_START     wait until a configuration has been applied since reset, then
                 start the loader (den_ready rises)
S_LOAD           wait for the loader's done, then send COMMIT to the tiles
S_COMMIT_WAIT    wait for sq_done from all four tiles
S_DIVIDE_START   a zero sum goes to S_EMIT_START, a sum up to 2^19 sets s to
                 2^20 - 1, a larger sum starts the division
S_DIVIDE         one quotient bit per cycle, 20 cycles
S_CYCLE_START    load the V-cycle count
S_STEP_START     load the sweep count of the step, skip a step with none
S_STEP_ISSUE     send the step's command to the tiles, the coarse levels or both
S_STEP_WAIT      wait for every done that the command asked for
S_EMIT_START     start the phase unit
S_EMIT           wait for the phase unit's done, then go to the next plane
===============  =============================================================

COMMIT is needed after the load because the loader has no pass of its own in
the tiles. Every other tile command commits its halo lines before sq_done.
CLEAR returns the tiles' halo lines to their reset state, so every plane starts
from the same state whatever the plane before it left.

A configuration set is applied while the plane number is 0 and no density beat
of it has been taken. The loader reports the first beat with one register
stage, so a set may still be applied in the cycle after that beat. Nothing that
the set controls is used before the solve. The sequencer drives the status
fields busy (set by the first beat of plane 0, cleared after the last phase beat
of plane 2) and frame count.

1.2 V-cycle
~~~~~~~~~~~

A V-cycle is the 13 steps below. A smoothing step of n sweeps sends 2n
half-sweep commands, red (point color 0) first, and a step with n = 0 is
skipped. The tile op codes are 0 SMOOTH, 1 RESTRICT, 2 PROLONG, 3 COMMIT and
4 CLEAR. The coarse op codes are 0 SMOOTH, 1 GATHER, 2 RESTRICT, 3 PROLONG and
4 SCATTER.

====  ==================================  ==============  ================  =====
Step  Work                                Tiles           Coarse            Level
====  ==================================  ==============  ================  =====
0     pre-smoothing, level 0 (NU1)        SMOOTH                            0
1     restriction 0 to 1, FAS pass        RESTRICT        GATHER            0
2     pre-smoothing, level 1 (NU1)                        SMOOTH            1
3     restriction 1 to 2, FAS pass                        RESTRICT          1
4     pre-smoothing, level 2 (NU1)                        SMOOTH            2
5     restriction 2 to 3, FAS pass                        RESTRICT          2
6     smoothing, level 3 (NU3)                            SMOOTH            3
7     prolongation 3 to 2                                 PROLONG           2
8     post-smoothing, level 2 (NU2)                       SMOOTH            2
9     prolongation 2 to 1                                 PROLONG           1
10    post-smoothing, level 1 (NU2)                       SMOOTH            1
11    prolongation 1 to 0                 PROLONG         SCATTER           0
12    post-smoothing, level 0 (NU2)       SMOOTH                            0
====  ==================================  ==============  ================  =====

Steps 1 and 11 start the tiles and the coarse levels in the same cycle, and the
step ends when both have finished. The four tiles always receive one command
in the same cycle. The command outputs are registers, and each done pulse is
collected in a sticky flag that is cleared when the next command leaves.

1.3 Normalizing factor
~~~~~~~~~~~~~~~~~~~~~~

The factor is ``s = min(2^20 - 1, floor(2^39 / sum))``. A sum of at most 2^19
gives the clamp value directly. For a larger sum the quotient is below 2^20,
and the upper twenty bits of the dividend leave a partial remainder of exactly
2^19. The divider therefore starts from that remainder and produces the twenty
lower quotient bits by restoring division, one bit per cycle, with a 28-bit
subtraction as its only carry chain. s is driven to the tiles on cf_scale and
stays constant until the next plane's division ends.

1.4 Cycle budget as built
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer adds 3 cycles from a done pulse to the next command of the same
step and 4 at a change of step. With the default sweeps a V-cycle has 28
commands in 13 steps, so the sequencer adds 97 cycles. The V-cycle as built is
given below, with the command cycles taken from :doc:`tile`, section 7, and
:doc:`coarse`, section 9. Steps 1 and 11 take the longer of their two
commands.

==================================  ==========  ======  ==========
Work                                Cycles      Count   Total
==================================  ==========  ======  ==========
tile SMOOTH (2 lanes)               1,060       4       4,240
tile RESTRICT with coarse GATHER    6,666       1       6,666
tile PROLONG with coarse SCATTER    3,215       1       3,215
coarse SMOOTH, level 1              2,135       4       8,540
coarse SMOOTH, level 2              568         4       2,272
coarse SMOOTH, level 3              311         10      3,110
coarse RESTRICT 1 to 2              4,387       1       4,387
coarse RESTRICT 2 to 3              1,568       1       1,568
coarse PROLONG 3 to 2               1,280       1       1,280
coarse PROLONG 2 to 1               2,996       1       2,996
sequencer                                               97
Total per V-cycle                                       38,371
==================================  ==========  ======  ==========

Each plane also needs the steps outside the V-cycles, listed below for a
source and a receiver that never stall.

=========================================  ======
Work                                       Cycles
=========================================  ======
CLEAR and its sequencer cycles             7
load, 4,096 beats and the loader pipeline  4,099
COMMIT and its sequencer cycles            19
division                                   22
read-out, 4,096 beats                      4,107
Total per plane                            about 8,260
=========================================  ======

The workload run of the testbench counts a plane from the edge that takes its
first density beat to the edge that takes its last phase beat. It measures
46,739 cycles for a plane of one V-cycle (color_cycles) and 38,497 more for a
second V-cycle (vcycle_cycles), 126 more than the table, which are the
barriers between tile and coarse commands. The rest of a plane takes 8,242
cycles. A frame of three planes of 16 V-cycles then takes
3 x (46,739 + 15 x 38,497) = 1,872,582 cycles, 1.87 ms at 1.0 GHz and 6.4%
inside the 2 ms limit. Measured at the ports from one plane's first density
beat to the next plane's, with neither stream stalling, the same test gives
46,749 or 46,750 cycles for a plane of one V-cycle and 38,496 or 38,497 for
each further V-cycle, because the gap between a plane's last phase beat and
the next plane's first density beat adds about 10 cycles. A frame then takes
about 1,872,591 cycles from its first density beat to the next frame's. The coarse commands, GATHER and
SCATTER included, carry about 88% of the V-cycle.


2 Loader
--------

The loader takes a beat whenever den_valid and den_ready are both 1 and counts
the beats of the plane. Its pipeline is given below.

=====  ===============================================================
Stage  Work
=====  ===============================================================
0      input register: den_data, beat number, first and last flags
1      tile, local row, local group and sample order; ld\_ registers;
       sum of the beat's four samples (14 bits)
2      plane sum (26 bits); done one cycle after the last beat's sum
=====  ===============================================================

A beat number ``b`` holds row ``R = b[11:5]`` and column group ``k = b[4:0]``.
R[6] selects a south tile and k[4] an east tile, and the mirrored local
coordinates are the bitwise complements of the low bits. The mapping is given
below.

=========  =======  ==============  ===============  ============
Tile       tile_id  Local row       Local group      Sample order
=========  =======  ==============  ===============  ============
u_tile_nw  0        R[5:0]          k[3:0]           kept
u_tile_ne  1        R[5:0]          ~k[3:0]          reversed
u_tile_sw  2        ~R[5:0]         k[3:0]           kept
u_tile_se  3        ~R[5:0]         ~k[3:0]          reversed
=========  =======  ==============  ===============  ============

Each beat goes to exactly one tile, with ld_valid raised for that tile alone,
and ld_row, ld_group and ld_data shared by the four. den_ready is a register
that rises with the loader's start and falls with the last beat of the plane,
masked by the synchronized reset.


3 Phase unit
------------

The phase unit reads the potentials with the same raster order and mapping as
the loader, one po\_ request per cycle, and sends them on the ph\_ stream. Its
pipeline is given below.

======  ====================================================================
Stage   Work
======  ====================================================================
0       request register: po_req of one tile, po_row, po_group
1 to 3  tile read (po_valid exactly 3 cycles after po_req)
4       select the responding tile, reverse the samples of u_tile_ne and
        u_tile_se
5       partial products ``v * scale[7:0]`` (22 bits) and
        ``v[13:0] * scale[15:8]`` (14 bits) for each of the four samples
6       sum of the partial products, bits [21:12] as the phase, FIFO write
7       FIFO to the ph\_ output register
======  ====================================================================

Only bits [21:12] of ``v * scale`` survive the wrap to 10 bits, so the product
is formed modulo 2^22 and split at bit 8 of the scale. Neither stage holds
more than a 22-bit adder.

A request is issued only against a credit, and the 8 credits stand for the 8
entries of the output FIFO. A credit returns when an entry moves to the output
register. Every response therefore finds room, even while ph_ready is low,
and the unit stops issuing reads instead. The loop from a request to its
credit's return is 8 cycles, so 8 entries keep one beat per cycle. An assertion
checks that the FIFO is never written while full.


4 Ring unit
-----------

4.1 Chain and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

cps_ring_chain holds REG0 to REG5 and a ring-side copy of the configuration
fields, both reset by the ring reset alone. An update copies the fields of REG0
to REG3 into that copy and, where a field changes, sets a flag that asks for a
transfer. An update that repeats the copy's fields sets nothing, so a read does
not send the set again. The flag is also set by either reset, so the whole
configuration is sent after every reset.

4.2 Crossing
~~~~~~~~~~~~

Configuration and status each cross in one four-phase handshake with held data,
configuration from ring_clk to clk (43 bits) and status from clk to ring_clk
(26 bits). Each direction has a source end (cps_cdc_send) and a destination end
(cps_cdc_receive), and only req and ack pass through cps_sync. The sequence is:

1. The source loads its hold register, but only out of reset and while its
   req and its synchronized ack are both low.
2. One cycle later it raises req.
3. The destination sees the synchronized req, copies the hold register and
   raises ack.
4. The source sees ack and lowers req, and the destination then lowers ack.

The hold register is stable from one cycle before req rises until the source
sees ack low again. It has no reset, and it does not load while its end is in
reset, because a reset clears req at once while the other end may still see
req high until its own reset or synchronizer catches up. A ring reset in the
middle of a transfer then leaves the core with the complete earlier set or with
nothing. Either reset resets both ends of the configuration crossing, and the
core reset alone resets both ends of the status crossing, each end through the
reset synchronized into its own clock. A ring reset therefore leaves the last
status word at the ring end, and the status transfers go on through it. A
destination end only copies after a rising req, so a req that falls because of
a reset is never taken as new data.

The core end holds the received set and a pending flag. The flag is cleared
when the sequencer applies the set or when either reset reaches the core end.
The status source sends continuously, starting a new transfer as soon as the
previous one has returned to idle. Its word holds busy, the core's pending flag,
the frame count and the clamp count. The configuration pending bit of REG4 is
the OR of the ring-side request flag, a configuration transfer in flight, the
core's pending flag, and a flag that holds from the request until the second
status word after the transfer has returned to idle. The first such word may
have been loaded before the core's pending flag rose. The second was loaded
after the first had arrived, so it shows the core's flag for the set.

The bounds of :doc:`interface`, section 4.4, are counted through this
sequence, with R a ring_clk period and C a clk period. A level that changes
just after an edge of one clock is sampled by the first edge of the other
clock after it, at most one period later, or by the edge after that when the
first flop resolves late. The second flop of cps_sync shows it one period
after the sample, and the logic behind it acts at the next edge. Each pass of
req or ack through cps_sync therefore acts at most four periods of the
receiving clock after the change. A configuration transfer loaded at a
ring_clk edge goes as follows, each time counted from the step before:

1. req rises R after the loading edge.
2. The core end captures the set and raises ack at most 4C later. Its pending
   flag rises one clk period after that, so the set is complete at most
   R + 5C after the loading edge.
3. The ring end lowers req at most 4R after ack rises.
4. The core end lowers ack at most 4C after that.
5. The ring end can load again at most 4R after ack falls, since a load needs
   its synchronized ack low.

A waiting set is therefore loaded at most R + 4C + 4R + 4C + 4R = 9R + 8C
after the edge that loaded the transfer before it. An update with nothing in flight is loaded at
the next edge, and its set is complete at most 2R + 5C after the update. An
update that comes while a transfer is in flight, or at the edge that loads
one, finds that transfer loaded at its own edge or earlier, since a later
load would carry its fields. It is loaded by the next transfer and complete
at most 9R + 8C + R + 5C = 10R + 13C after the update. The waiting set is
loaded by the first load after the transfer in flight, however many updates
came before, so the bound does not grow with their number.

The status crossing runs the same sequence the other way. A status transfer
loaded at a clk edge raises req C later, is captured by the ring end at most
4R after that, and the next load follows at most 4C + 4R + 4C later, so a
status word is loaded at most 8R + 9C after the one before it. An update loads
REG4 and REG5 from the last word captured before its edge. The next word is
captured at most 8R + 9C + C + 4R = 12R + 10C after the load of the word in
use, and that word shows the status registers as they stood one clk period
before its load. A snapshot is therefore at most 12R + 11C old at the update,
which is less than 16 ring_clk periods when R is at least 4C, that is for any
ring_clk up to 250 MHz with clk at 1.0 GHz.


5 Resets and clock gating
-------------------------

The reset synchronizers are placed at the top, as listed below.

====================  ========  ==========  =====================================
Instance              Clock     Input       Resets
====================  ========  ==========  =====================================
u_core_reset_sync     clk       rst_n       core units, core ends of crossings
u_ring_reset_sync     ring_clk  ring_rst_n  chain, ring end of the configuration
                                            crossing
u_core_reset_in_ring  ring_clk  rst_n       ring ends of crossings
u_ring_reset_in_core  clk       ring_rst_n  core end of the configuration
                                            crossing
====================  ========  ==========  =====================================

A register per tile (tile_rst_n) drives each tile's rst_n from a flop beside
its pins, so the tiles leave reset one cycle after the top's core units. The
sequencer sends nothing to the tiles for far longer than that after a reset.

cps_clock_gate instantiates the kit cell ICGx1_ASAP7_75t_R and opens it while
its enable or scan_en is 1 or its domain's reset is asserted. The cell is
instantiated rather than written as a latch, because synthesis then keeps a
real clock gate, and the gate-level simulation of sign-off reads the cell from
Liberty, where a latch written in RTL would behave differently from the cell at
the clock edge. For simulation of the RTL, models/ICGx1_ASAP7_75t_R.v is a
behavioural model of the cell, a latch transparent while CLK is low. It belongs
in simulation file lists only and never in the synthesis list.


6 Memory wrappers and models
----------------------------

Each wrapper has the ports clk, ce, scan_en, we, addr, wdata and rdata and
instantiates one macro behind a cps_clock_gate enabled by ce, so that the
macro is clocked only in the cycles that access it (:doc:`power`, section 3).
The gate stays shut in reset, because the macro has no reset, and opens under
scan_en. Read data appear one cycle after a cycle with ce at 1. The models in
models/ are listed below.

==================  ==========  ====================================================
Model               Words       Behaviour
==================  ==========  ====================================================
fakeram7_256x256.v  256 x 256   write replaces the word, read registered
fakeram_256x128.v   256 x 128   as above
fakeram7_128x64.v   128 x 64    as above, and the macro model named in sign-off,
                                because the kit ships none
==================  ==========  ====================================================

An edge with ce at 0 makes rd_out unknown in every model, as it does in the
kit model. Behind the gate no such edge comes, so the read data hold until the
next access. No reader depends on that: each takes rdata only in the cycle
after its access, which ``make check-sram-open`` shows by running the
workload with every gate open (:doc:`verification`, section 13.2).
