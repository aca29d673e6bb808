Interface
=========

cps_top exchanges data with its host on three interfaces: the density stream
in, the phase stream out and the configuration ring. The two streams run on
clk, and the ring runs on its own clock ring_clk, which is asynchronous to clk.
This section specifies what is seen at the ports of cps_top and of cps_tile,
the registers of the ring, and the outcome wherever two requests can meet on
one resource. The arithmetic behind the streams is given in :doc:`numerics`.


1 Top ports
-----------

Every input is sampled on the rising edge of its clock, and every output
changes only after that edge. The ports of cps_top are listed below.

============  ===  =====  ========  ==============================================
Port          Dir  Width  Clock     Function
============  ===  =====  ========  ==============================================
clk           in   1                core clock, 1.0 GHz
rst_n         in   1      async     core reset, active low (section 5)
den_valid     in   1      clk       density beat offered
den_ready     out  1      clk       density beat taken when den_valid is also 1
den_data      in   48     clk       four 12-bit density samples (section 2)
ph_valid      out  1      clk       phase beat offered
ph_ready      in   1      clk       phase beat taken when ph_valid is also 1
ph_data       out  40     clk       four 10-bit phases (section 3)
ring_clk      in   1                ring clock, 200 MHz
ring_rst_n    in   1      async     ring reset, active low (section 5)
ring_en       in   1      ring_clk  shift the chain by one word
ring_upd      in   1      ring_clk  update, taken while ring_en is 0
ring_din      in   16     ring_clk  word shifted into REG0
ring_dout     out  16     ring_clk  contents of REG5
scan_en       in   1                scan shift enable, 0 in functional mode
scan_in       in   21     clk or    scan chain inputs (section 7)
                          ring_clk
scan_out      out  21     clk or    scan chain outputs (section 7)
                          ring_clk
============  ===  =====  ========  ==============================================

The port budgets are 450 ps outside the block for den\_, 550 ps for ph\_ and
2.5 ns for ring\_, each way. Every stream input ends in a register or in the
enable of one, and every output leaves a register, except den_ready and
ph_valid, which pass one AND gate with the synchronized core reset.


2 Density stream
----------------

2.1 Format and order
~~~~~~~~~~~~~~~~~~~~

A frame is three color planes in the order 0, 1, 2, and each plane is 4,096
beats in raster order. Beat ``b`` of a plane (0 to 4,095) carries grid row
``R = b >> 5`` and the four columns ``C = 4 * (b mod 32) + i`` for i = 0 to 3.
Sample i of the beat is den_data[12i+11:12i], an unsigned 12-bit density. Row
0 is the north edge and column 0 the west edge of the grid. The stream carries
no frame or plane marker, so the count of accepted beats alone tells the plane.

2.2 Handshake
~~~~~~~~~~~~~

A beat is taken on a rising clk edge at which den_valid and den_ready are both
1. den_valid may rise at any time and may fall without a beat being taken.
den_ready is 1 only while a plane loads and is not otherwise predictable by the
host. The loader never applies back-pressure inside a plane, so once den_ready
has risen it stays 1 until the plane's last beat is taken.

den_ready is 0 in the following cases:

* from the cycle after the 4,096th beat of a plane is taken until the previous
  plane has been solved and all 4,096 of its phase beats have been taken, and
  the tiles have cleared their halo lines (about 10 cycles after the last
  phase beat)
* while the core reset is seen by the logic (section 5)
* after a core reset, until a complete configuration set has reached the core
  (section 4.4)


3 Phase stream
--------------

The phase of a plane leaves in the same raster order as its density arrived,
4,096 beats of four phases. Beat ``b`` carries row ``R = b >> 5`` and columns
``C = 4 * (b mod 32) + i``, with phase i in ph_data[10i+9:10i]. Each phase is
``(((v * scale) >>> 12) + offset) mod 1024``, where v is the 20-bit potential,
scale the field of REG2 and offset the PHASE_OFFSET field of REG3
(:doc:`numerics`). A plane whose density samples sum to zero is not solved. Its
potential stays 0, so every phase of it equals PHASE_OFFSET (0 with the
default). The offset is a calibration of the modulator and applies to every
phase that leaves, solved or not.

A beat is taken on a rising clk edge at which ph_valid and ph_ready are both 1.
While ph_valid is 1 and ph_ready is 0, ph_valid and ph_data hold. ph_ready may
be held low for any number of cycles, and no beat is lost, repeated or
reordered. The phase unit reads the tiles only against free entries of its
output FIFO, so back-pressure stops the reads and never drops a response.

With ph_ready held at 1, the phase unit delivers the 4,096 beats of a plane in
4,105 cycles, counted from its start to its done pulse. The first beat of a
plane appears 9 cycles after the read-out starts.


4 Configuration ring
--------------------

4.1 Chain
~~~~~~~~~

The ring is a chain of six 16-bit registers, REG0 to REG5, in the ring_clk
domain. ring_din feeds REG0, each register feeds the next, and REG5 drives
ring_dout. The action at each rising edge of ring_clk is given below.

========  ========  =========================================================
ring_en   ring_upd  Action
========  ========  =========================================================
1         any       shift: REG0 takes ring_din, REGn takes REGn-1
0         1         update: REG0 to REG3 are copied to the ring-side
                    configuration and, where a field changes, sent to the
                    core as one set, and REG4 and REG5 are loaded from the
                    core's status
0         0         hold
========  ========  =========================================================

Every edge with ring_upd at 1 and ring_en at 0 is one update. An update whose
REG0 to REG3 fields equal the ring-side configuration sends nothing and leaves
configuration pending as it is, so a read never sends a set.

4.2 Registers
~~~~~~~~~~~~~

The registers and their fields are listed below. Configuration registers are
read and written by shifting. Status registers are loaded by an update, and
words shifted into them pass along the chain but carry no meaning.

==========  ============  =======  =====================================  ===========  ======
Register    Name          Bits     Field                                  Default      Access
==========  ============  =======  =====================================  ===========  ======
REG0        CTRL          [4:0]    NVC, V-cycles per plane (0 runs 16)    16           RW
REG0        CTRL          [15:5]   reserved, write 0                      0            RW
REG1        SWEEPS        [3:0]    NU1, pre-smoothing sweeps, 0 to 15     1            RW
REG1        SWEEPS        [7:4]    NU2, post-smoothing sweeps, 0 to 15    1            RW
REG1        SWEEPS        [11:8]   NU3, sweeps at level 3, 0 to 15        5            RW
REG1        SWEEPS        [15:12]  reserved, write 0                      0            RW
REG2        SCALE         [15:0]   phase scale, unsigned                  1024         RW
REG3        PHASE_OFFSET  [9:0]    phase offset, unsigned, 0 to 1023      0            RW
REG3        PHASE_OFFSET  [15:10]  reserved, write 0                      0            RW
REG4        STATUS        [0]      busy                                   0            RO
REG4        STATUS        [1]      configuration pending                  0            RO
REG4        STATUS        [7:2]    reads 0                                0            RO
REG4        STATUS        [15:8]   frame count, modulo 256                0            RO
REG5        CLAMP_COUNT   [15:0]   clamped coarse right-hand sides        0            RO
==========  ============  =======  =====================================  ===========  ======

NVC values 1 to 31 run that many V-cycles. Only values up to 16 are covered by
the frame time of :doc:`index`, section 3. NU1 and NU2 apply at levels 0 to 2,
and a count of 0 skips that smoothing step. NU3 sweeps are over-relaxed. Each
level-3 sweep adds 628 cycles to a V-cycle, so with NVC = 16 and with NU1 and
NU2 at 1 the frame stays within 2 ms for NU3 up to 9 (1,993,158 cycles) and
exceeds it from 10. Reserved bits are stored and shifted like the others but
have no effect. REG3[9:0] was reserved in release 1.0, so a host that wrote a
value other than 0 there now moves every phase by that value.

The status fields have the following meaning. busy is 1 from the first density
beat of plane 0 until the last phase beat of plane 2. Configuration pending is 1
from an update that sends a set until that set has been applied in the core.
The frame count is the number of frames completed since the last core reset.
CLAMP_COUNT is the saturating count of clamped coarse right-hand sides since
the last core reset (:doc:`coarse`). After a core reset busy, the frame count
and CLAMP_COUNT read 0, and configuration pending is 1 until the configuration
that the ring sends again has been applied.

busy rises one clk cycle after the edge that takes the first density beat of
plane 0. busy falls, and the frame count rises, one clk cycle after the edge
that takes the last phase beat of plane 2. Every clamp of a plane is counted
before the plane's first phase beat. The age of a snapshot (section 4.4) is
counted from those edges.

4.3 Access sequences
~~~~~~~~~~~~~~~~~~~~

A write shifts six words, REG5's first and REG0's last, and then gives one
update. A read gives an update first and then shifts six times, which brings
REG5, REG4 and then REG3 to REG0 out on ring_dout, one word per shift. The
first word (REG5) is on ring_dout before the first shift. Because a read moves
the chain, the host shifts the configuration in again while the status comes
out, or feeds ring_dout back to ring_din. The configuration pending bit of a
read shows only the sets written before the update that loaded it.

4.4 Transfer to the core
~~~~~~~~~~~~~~~~~~~~~~~~

An update that changes a field sends the whole configuration (NVC, NU1, NU2,
NU3, scale and PHASE_OFFSET) to the core as one set of 43 bits. Each bound
below is counted from the edge that took the update itself:

- With no transfer in flight and none starting at that edge, the set is
  complete in the core at most 2 ring_clk periods plus 5 clk periods after
  the update.
- An update that comes while a transfer is in flight, or at the edge that
  starts one, is sent once that transfer has returned to idle, and its set is
  then complete at most 10 ring_clk periods plus 13 clk periods after the
  update. This holds however many updates came before it, including when the
  transfer in flight carries an update that had itself waited.

All updates that come while one transfer is in flight are sent by the next
transfer, as one set with the fields of the last of them. Every set arrives
whole. The bounds count one late edge at each synchronizer (:doc:`top`,
section 4.2) and hold for any frequencies of the two clocks. The core holds
the latest complete set and applies it at the next frame boundary, which lasts
until the first density beat of plane 0 is taken. A set that completes within
one clk cycle of that beat may apply to either frame. A frame already started
keeps the configuration that it started with. This holds for PHASE_OFFSET as
for the other fields: an offset written while a frame runs applies from the
first phase of the next frame, and every phase of one frame carries the same
offset. A set whose bound ends more than one clk period before the first
density beat of a frame is taken applies to that frame, unless a later set is
also complete by then. A set whose bound ends later may apply only to the
frame after it. Status is refreshed continuously, and REG4 and REG5 hold a
snapshot of the core that is at most 16 ring_clk periods old at the update.
Configuration pending is formed on the ring side and stays 1 until a snapshot
taken after the core received the set has arrived, so a read never shows it 0
early.

The host finds the first frame that carries a set from the reads that follow
its write, with frames counted from 1 after the last core reset. It reads until
a read shows configuration pending 0. Let the last read before it, which showed
pending 1, show frame count F. If the read that shows pending 0 also shows F,
the set applies from frame F + 1. This is the case for a set written while the
core waits at a frame boundary. If it shows F + 1, the set applies from frame
F + 2. This is the case for a set written while a frame runs, which the core
applies as that frame closes. The rule holds when the host's reads follow one
another by less than the shortest frame, and it needs a read that shows
pending 1, so a write whose update sends nothing gives no conclusion. The
shortest frame is one of three zero-sum planes with neither stream stalling,
8,232 clk cycles a plane and 24,696 in all, which is 24.7 us at 1.0 GHz.


5 Resets
--------

5.1 Synchronization
~~~~~~~~~~~~~~~~~~~

rst_n and ring_rst_n are asynchronous and active low. Each is synchronized by
two flip-flops in its own domain and by two more in the other domain, and every
register then uses the synchronized reset as a synchronous one. A reset is
therefore seen by the logic from the second or third rising edge of a clock
after the input falls, and until the second or third rising edge after it rises.
The reach of each reset is listed below.

=============  ====================================  ===================================
Reset          Clears                                Keeps
=============  ====================================  ===================================
rst_n          sequencer, loader, phase unit,        REG0 to REG3 and the ring-side
               coarse levels, tiles, status, both    configuration
               ends of the configuration crossing
               and of the status crossing
ring_rst_n     REG0 to REG5 (to their defaults),     the frame in progress, the
               ring-side configuration, both ends    configuration applied in the
               of the configuration crossing         core, and both ends of the
                                                     status crossing with the last
                                                     status word
=============  ====================================  ===================================

Because a ring reset leaves the status crossing running, the first update after
the release loads REG4 and REG5 with a snapshot as fresh as at any other
update.

5.2 Minimum lengths
~~~~~~~~~~~~~~~~~~~

Each reset input must stay low for the length given below. A two-flop
synchronizer needs the input low at two successive edges of its clock to take
one clean sample, and the registers behind it act on the next edge, so a reset
must cover three edges of every clock that it is synchronized into. A clock
gate passes the edge at which its domain's reset is first seen, so gated
registers need no further edge. The two parts of each length are added, so
that it holds whatever the phase between the two clocks.

===========  =======================================  =====================================
Reset        Minimum time low                         Nominal clocks
===========  =======================================  =====================================
rst_n        3 ring_clk periods plus 8 clk periods    23 ns
ring_rst_n   3 ring_clk periods plus 3 clk periods    18 ns
===========  =======================================  =====================================

For rst_n, the 8 clk periods are made up of 3 edges for the synchronizer and
the first reset edge, 1 for a first sample that goes metastable, 1 for the
reset register in front of each tile, 1 for the tile's own reset register
behind its input port registers (:doc:`tile`, section 14), and 2 of margin.

5.3 Behaviour of each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcome of each reset, alone and together, is given below.

================  ==============================================================
Reset             Outcome
================  ==============================================================
rst_n alone       The frame in progress is discarded. den_ready and ph_valid
                  are 0 from the cycle in which the synchronized reset is first
                  seen. The ring keeps shifting and updating during the reset.
                  After the reset the ring sends its whole configuration again,
                  and den_ready rises once that set is complete in the core and
                  the tiles have cleared their halo lines. The frame then
                  restarts at beat 0 of plane 0, with the PHASE_OFFSET
                  written before the reset.
ring_rst_n alone  The chain and the ring-side configuration return to the
                  defaults, and ring_dout reads 0. The core's status is kept,
                  and the first update after the release loads it. A set in flight reaches the
                  core whole or not at all. After the reset the ring sends the
                  defaults as a complete set, which apply at the next frame
                  boundary, PHASE_OFFSET 0 among them. The frame in
                  progress finishes with the configuration that it started
                  with.
Both together     As rst_n alone, with the defaults as the configuration. The
                  order in which the two resets rise is free.
================  ==============================================================

5.4 First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the density stream the first beat is taken at the first edge at which
den_ready is 1. On the phase stream the first beat after a core reset belongs
to plane 0 of the restarted frame.

The ring ignores ring_en and ring_upd while the synchronized ring reset is
asserted. When ring_rst_n rises at least a setup time before a ring_clk edge,
the third rising edge from there, counting that edge as the first, is the first
that takes a shift or an update. A release closer to the edge can add one
more. A host that cannot place the release should lead a write with three pad
words, which can be dropped without effect. A core reset alone does not stop
the ring.

5.5 Integration rule after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset discards the frame in progress. Because the streams carry no frame
marker, the density source must restart at beat 0 of plane 0 after any core
reset, and the phase receiver must clear its beat count, whatever was
transferred before. Density beats offered between the fall of rst_n and the
moment the synchronized reset is seen may still be taken and are then
discarded.


6 Requests that meet
--------------------

The table below gives the outcome of each case in which two requests can meet
on one address or resource, or states that their order is free.

===================================  ===========================================
Case                                 Outcome
===================================  ===========================================
Ring write during a solve            The set is held in the core and applies
                                     at the next frame boundary.
Two or more updates before one       Only the last complete set applies. An
frame boundary                       intermediate set may never reach the core,
                                     and no set is ever mixed from two updates.
Update while a transfer is in        The new set is sent as soon as the
flight                               handshake returns to idle (section 4.4).
ring_en and ring_upd at one edge     The chain shifts and no update takes place.
Update during a core reset           The set is kept on the ring side and sent
                                     after the reset.
Set completing within a cycle of     The set applies to the frame that starts or
the first beat of plane 0            to the next one (order free).
Density beats while busy             den_ready is 0 and no beat is taken,
                                     whatever den_valid and den_data carry.
ph_ready low                         The beat holds. No loss and no reorder.
Halo commit against a stencil read   Reads see committed values only. Messages
                                     that arrive during a pass go to the pending
                                     lines and are committed at the end of the
                                     pass (:doc:`tile`, section 5.3).
Ring reset during a transfer         The core receives the complete earlier set
                                     or nothing, then the defaults.
Core reset during a transfer         The transfer is abandoned at both ends, and
                                     the ring sends the whole set again.
Both resets, any overlap             Both ends of each crossing return to idle
                                     and the defaults are sent (order free).
Density beat at the edge at which    The beat is not taken, because den_ready is
the core reset is first seen         gated by the synchronized reset.
Tile command against ld\_ or po\_    Never issued together. The sequencer
traffic                              starts a command only after the last load
                                     beat or read response has passed.
===================================  ===========================================


7 Scan
------

scan_in and scan_out carry 21 chains, each on its own pin pair. In the RTL the
top's five scan outputs are 0, and the tile outputs pass straight through. The
chains are stitched in the layout. scan_out is valid only in shift mode
(scan_en = 1). In functional operation each bit repeats the last flop of its
chain, carries no function and must not be used. The bit assignment is given
below.

=========  ==========================  ===========
Bits       Chains                      Shift clock
=========  ==========================  ===========
[3:0]      cps_top core chains 0 to 3  clk
[4]        cps_top ring chain          ring_clk
[8:5]      u_tile_nw chains 0 to 3     clk
[12:9]     u_tile_ne chains 0 to 3     clk
[16:13]    u_tile_sw chains 0 to 3     clk
[20:17]    u_tile_se chains 0 to 3     clk
=========  ==========================  ===========


8 Tile ports
------------

Every port of cps_tile is registered inside the tile, and the same port list
and budget serve all four instances. The ports are listed below. The top drives
tile_id with the constants 0 (u_tile_nw), 1 (u_tile_ne), 2 (u_tile_sw) and
3 (u_tile_se).

===================  ===  =====  ==============================================
Port                 Dir  Width  Function
===================  ===  =====  ==============================================
clk                  in   1      core clock
rst_n                in   1      synchronous reset, active low, already
                                 synchronized at the top, low for at least
                                 20 clk cycles
tile_id              in   2      static placement code
cf_scale             in   20     normalizing factor s of the plane, static
                                 during a solve
sq_cmd_valid         in   1      command strobe
sq_cmd_op            in   3      0 SMOOTH, 1 RESTRICT, 2 PROLONG, 3 COMMIT,
                                 4 CLEAR, 5 to 7 reserved
sq_cmd_color         in   1      point color of a SMOOTH half-sweep
sq_done              out  1      one-cycle pulse when the pass has finished
                                 and the halo lines are committed
ld_valid             in   1      load beat, always accepted
ld_row               in   6      local row
ld_group             in   4      local column group g (columns 4g to 4g+3)
ld_data              in   48     sample of local column 4g+i in [12i+11:12i]
po_req               in   1      potential read request
po_row               in   6      local row
po_group             in   4      local column group
po_valid             out  1      response, exactly 3 cycles after po_req
po_data              out  80     v of local column 4g+i in [20i+19:20i]
rs_valid             out  1      restriction beat offered
rs_ready             in   1      restriction beat taken
rs_data              out  64     cell n in [32n+31:32n] as {v_c[19:0], r_c}
                                 (r_c clamped to 12-bit signed)
pr_valid             in   1      prolongation beat offered, may fall without
                                 a beat being taken
pr_ready             out  1      prolongation beat taken at every edge at
                                 which pr_valid is also 1
pr_data              in   40     v_c of cell n in [20n+19:20n]
hx_out_valid         out  1      halo message across local column 63
hx_out_data          out  29     halo line message
hx_in_valid          in   1      halo message from the hx neighbour
hx_in_data           in   29     halo line message
hy_out_valid         out  1      halo message across local row 63
hy_out_data          out  48     halo line message
hy_in_valid          in   1      halo message from the hy neighbour
hy_in_data           in   48     halo line message
hy_corner_out_valid  out  1      corner message to the diagonal tile
hy_corner_out_data   out  21     corner message
hy_corner_in_valid   in   1      corner message from the diagonal tile
hy_corner_in_data    in   21     corner message
scan_en              in   1      scan shift enable (clock gates only)
scan_in              in   4      scan chain inputs
scan_out             out  4      scan chain outputs, 0 in the RTL
===================  ===  =====  ==============================================

The halo line and corner message formats are defined in :doc:`tile`, section
5.2. Every halo link takes exactly 4 cycles from the lane result register to
the neighbour's pending line, through one relay register in cps_halo_xchg.

The loader writes each local group as one ld\_ beat, and for a mirrored column
(u_tile_ne and u_tile_se) it has already reversed the sample order, so that
sample i is always local column 4g+i. The phase unit reverses po_data again for
those tiles. The tile restricts its 32x32 cells in local raster order, two cells
per beat (512 beats), and receives them back in the same order over pr\_. The
coarse unit sends these beats as 64-bit words with ``v_c`` in bits [19:0] and
[51:32], and the top passes only those two fields to the tile.

A tile accepts a command only while it is idle. sq_cmd_valid must stay 0 while
a pass runs, and op codes 5 to 7 must not be sent. ld\_ and po\_ are quiet
while a command runs, and they are never active in the same cycle, because both
reach the same single-port banks. The minimum reset of 20 clk cycles covers the
tile's own reset register (:doc:`tile`, section 14) and keeps the tile's
read-to-write assertion true. The top holds rst_n low for at least 22.
