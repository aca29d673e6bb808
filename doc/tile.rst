Tile partition (cps_tile)
=========================

A tile holds one 64x64 quadrant of the level-0 grid in its own eight banks and
runs every level-0 step on it: loading, smoothing, residual and restriction,
prolongation and read-out. The four instances are identical. Each works in
local coordinates ``(r, c)`` with ``(0, 0)`` at the outer corner of the grid and
``(63, 63)`` at its centre, and the static input ``tile_id`` gives the colour
phase ``p = tile_id[0] ^ tile_id[1]``. The local colour of ``(r, c)`` is
``(r + c + p) mod 2`` and equals the global point colour in every instance.

The tile contains the units listed below, one module each.

==================  ==========================================================
Module              Function
==================  ==========================================================
cps_tile            port registers, bank port multiplexing, lanes, write-back
cps_tile_ctrl       command decoding, read schedule, window steps, commit
cps_ram_256x64      wrapper of one fakeram_256x64 bank (eight instances)
cps_window          three-word window of four rows, nine-point stencil
cps_row_buffer      old words of the previous row of the colour being updated
cps_halo_buffer     pending and committed neighbour lines
cps_lane            smoother lane (one or two instances, ``LANES``)
cps_restrict        residual of two points per cycle, cell means, ``rs_`` queue
cps_prolong         coarse corrections, seam exchange, fine corrections
==================  ==========================================================

The relay between tiles, cps_halo_xchg, is instantiated at the top and is
described in section 6.


1 Bank map
----------

Each point is stored as 32 bits, ``{v[19:0], rho[11:0]}``. A 64-bit word holds
two points of one colour in one row, so the eight single-port banks split the
quadrant by colour and by row modulo 4.

==============  ==============================================================
Item            Rule
==============  ==============================================================
Bank            ``(k, m)`` with colour ``k`` and ``m = r mod 4``
Address         ``(r >> 2) * 16 + j`` for word ``j`` (0 to 15) of row ``r``
First column    ``c0 = (k + r + p) mod 2``, the parity of the word's columns
Point 0         column ``c0 + 4j``, bits [31:0]
Point 1         column ``c0 + 4j + 2``, bits [63:32]
==============  ==============================================================

Column ``c`` of any colour therefore lies in word ``c >> 2`` at point
``(c >> 1) & 1`` of the bank of its colour. Columns ``4g`` to ``4g + 3`` of one
row are word ``g`` of the two colours, which is what a load beat, a read-out
request and a restriction or prolongation beat use.


2 Smoothing
-----------

2.1 Schedule
~~~~~~~~~~~~

A SMOOTH command updates every point of colour ``k`` once. With two lanes the
tile reads one word per cycle, rows 0 to 63 and words 0 to 15 in order, with no
gap between rows. While it reads row ``r``, word ``j`` it reads five banks and
writes one:

==========================  =======  =========================================
Bank                        Access   Use
==========================  =======  =========================================
``(k, r mod 4)``            read     centre points, rho, row buffer
``(k, (r + 1) mod 4)``      read     lower diagonals (SE, SW)
``(k', (r - 1) mod 4)``     read     north neighbours
``(k', r mod 4)``           read     east and west neighbours
``(k', (r + 1) mod 4)``     read     south neighbours
``(k, (r - 1) mod 4)``      write    results of row ``r - 1`` (and the end of
                                     ``r - 2``) as they leave the lanes
row buffer word ``j``       read     upper diagonals (NE, NW), old values
==========================  =======  =========================================

The written bank is never read while row ``r`` is read. The upper diagonals of
row ``r`` are the old colour-``k`` words of row ``r - 1``, which is being
written, so the tile keeps the centre words it read for row ``r - 1`` in a
16-word row buffer and reads them from there. Every read of colour ``k`` thus
returns its value from before the half-sweep, and colour ``k'`` is not written,
so the result equals a Jacobi step on one colour whatever the lane count. Reads
of rows -1 and 64 are not issued.

With one lane the schedule is the same at one word every two cycles, point 0 in
the first cycle and point 1 in the second. The lane result of point 0 is held
until point 1 leaves, and the whole word is written at once.

2.2 Window alignment and reflection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window keeps, for four rows (slots) and both colours, the words ``j - 1``,
``j`` and ``j + 1``. Slot ``s`` holds row ``base - 1 + s`` and is loaded from
bank ``(k, (base - 1 + s) mod 4)``. Smoothing uses slots 0 to 2 with the centre
in slot 1, and slot 0 of colour ``k`` is loaded from the row buffer. A word is
processed in the cycle after its successor enters the window, so word 15 of row
``r`` is processed while word 0 of row ``r + 1`` enters. This is why rows need
no gap.

The stencil selects each neighbour from the window by its column offset from
``4j`` (-1 to 4) and its row offset. The outer edge reflects about the half
cell and the inner edge reads the committed halo lines:

===========================  =================================================
Position                     Value used
===========================  =================================================
W of column 0                the point itself
N of row 0                   the point itself
NW, NE of row 0              W, E of the point
NW of column 0               N of the point
SW of column 0               S of the point
E of column 63               hx line, row ``r``
NE, SE of column 63          hx line, rows ``r - 1`` and ``r + 1``
S of row 63                  hy line, column ``c``
SW, SE of row 63             hy line, columns ``c - 1`` and ``c + 1``
SE of ``(63, 63)``           corner value
===========================  =================================================

Only word 15 uses the hx line, so the four hx entries around a row pair are
read into tap registers while words 11 to 14 are processed.

2.3 Write-back and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each read is issued in cycle ``T``. The bank data enter the window at the end
of ``T + 1``, the stencil is registered at the end of ``T + 3`` (the word is
processed one word later), the lane takes 12 cycles and the write is presented
to the bank in cycle ``T + 17``. With one lane the write follows in cycle
``T + 19``. Both are inside the 20-cycle limit of the specification, and an
assertion in cps_tile checks the distance and the word address of every write.
Only rho travels with a point through the lane. Words leave the lanes in the
order they were read, so the row and word of each write come from
a counter of finished words. A SMOOTH command takes 1,060 cycles with two lanes
and 2,084 with one, from the command register to sq_done. This includes the
32-cycle tail before the commit (section 5.3).


3 Lane pipeline
---------------

cps_lane computes the update of the specification exactly, one point per
cycle, with no stall input. The radicand is below ``4 (2^17)^2 + (2^17)^2 +
64 * 4095 * 2^17 < 2^37``, so the root has 19 bits. The stages are listed
below. Stage 1 takes the lane inputs in the cycle in_valid is asserted, and
out_valid follows 12 cycles later. Apart from the narrow first root stage, no
stage has more than one carry chain in series, and none is longer than 38
bits.

=====  ==================================================================
Stage  Work
=====  ==================================================================
1      ``sEW - sNS`` and ``vNE + vSW - vNW - vSE`` with their signs,
       ``sEW + sNS``, the three 4 x 20 partial products of ``f s``
2      squares of both differences as ``xh^2``, ``xh xl`` and ``xl^2``
       with ``x = 512 xh + xl``, the limit to 2^17 - 1 applied to these
       terms, term ``t`` by level, numerator base
       ``2 (sEW + sNS) + 8 c_l + 4``
3      radicand ``4 dx^2 + dd^2 + 64 t`` from the seven terms
4      root bits 18 to 14
5-11   root bits 13 to 0, two per stage
12     ``base - q``, arithmetic shift by 3, saturation to 20 bits
=====  ==================================================================

A difference outside ``+-(2^17 - 1)`` takes the square terms of 2^17 - 1
(``xh = 255``, ``xl = 511``), which equals the limit of the specification.
Stage 4 forms five root bits one after another on the top ten radicand bits.
Each of stages 5 to 11 takes two root bits at once. With root ``q``,
remainder ``r`` and the next four radicand bits ``b``, ``x = 16 r + b`` is
compared with ``8 q + 1``, ``16 q + 4`` and ``24 q + 9`` in parallel. The
number of these values that ``x`` reaches gives the two new bits, and the
matching difference is the new remainder.


4 Residual and restriction
--------------------------

A RESTRICT command streams the 32x32 cells of the tile in local raster order,
two cells per beat (cells ``2n`` and ``2n + 1`` of cell row ``R'``), 512 beats.
For each beat the tile reads word ``n + 1`` of all eight banks at once (rows
``2R' - 1`` to ``2R' + 2``) into the window. It then takes four cycles, one per
centre word: ``(2R', colour 0)``, ``(2R', 1)``, ``(2R' + 1, 0)`` and
``(2R' + 1, 1)``. Point 0 of each word lies in cell ``2n`` and point 1 in cell
``2n + 1``, so the two residual pipelines each add four points into one cell.
The residual uses the committed halo lines at the inner edge and reflection at
the outer edge, as the smoother does.

cps_restrict forms the residual of each point in three stages. The first
forms ``A = H + Sxx``, ``B = H + Syy`` and the cross difference ``d`` with their
signs, and the two 6 x 20 halves of ``f s``. The second forms the partial
products of ``A B`` and ``d^2``, each operand split into a signed high part
and an unsigned low part of 11 or 12 bits, and the density term. The third
adds all of them in one sum,
``r = (512 density + 511 + d^2 - 16 A B) >>> 9``, which equals
``density - (D >>> 9)``. The cell word is ``{v_c[19:0], r_c[11:0]}`` with
``v_c = (sum v + 2) >>> 2`` and ``r_c = (sum r + 8) >>> 4`` limited to
-2,048 .. 2,047. The division by 16 follows the reference model: it turns the
level-0 residual (1/2,048 units) into level-1 units (1/512), and the level-0
right-hand side is ``(f s + 2^13) >> 14``. The potentials of a beat are summed
as its steps arrive, and their mean is held until the residuals of the same
beat are summed.

The rs\_ port is a four-entry queue whose first entry is the port register. A
beat is read from the banks only when the queue entries plus the beats still in
the pipeline leave room for it, so rs_ready can be held low for any time without
loss. With rs_ready high the pass takes four cycles per beat, 2,048 cycles plus
the pipeline.


5 Halo exchange
---------------

5.1 Lines and buffers
~~~~~~~~~~~~~~~~~~~~~

The tile keeps three neighbour values for its inner edges: the hx line (local
column 64, rows 0 to 63), the hy line (local row 64, columns 0 to 63) and the
corner ``(64, 64)``. The neighbour's local index equals the tile's own, because
the mirroring maps its row or column 63 onto the same index. The stencil reads
only the committed lines. Entry ``r`` of either line has the colour
``(r + p) mod 2``.

A half-sweep of colour ``k`` changes only the neighbour's points of colour
``k``, 32 entries in each line, while the stencil still reads their old values
as diagonals. Arriving half-sweep potentials are therefore kept in a pending
line of 32 entries, entry ``i`` standing for line entries ``2i`` and
``2i + 1``, and the commit at the end of the pass copies them into the
committed entries of colour ``k``. Potentials written by prolongation or the
loader go straight into the committed lines, because no pass reads the lines
while they arrive. During prolongation the pending entries hold the
neighbours' seam-cell corrections. The stores are listed below.

=================  ===============  =========================================
Store              Size             Written by
=================  ===============  =========================================
hx, hy committed   64 x 20 bits     commit of a half-sweep, prolongation and
                                    load potentials, CLEAR
hx, hy pending     32 x 21 bits     half-sweep potentials, ``e(I, 32)`` in hx
                                    entry ``I``, ``e(32, j)`` in hy entry
                                    ``j``
corner pending     20 bits          corner potentials
corner committed   20 bits + sign   commit of every pass, ``e(32, 32)``
=================  ===============  =========================================

The pending lines are not reset, because every entry of a colour is written
before the commit that reads it. The corner potential always goes to its
pending copy, which every pass commits. ``e(32, 32)`` is kept in the committed
corner, which prolongation leaves unread, and the commit at the end of the
pass restores the potential.

Every write of a local row 63 or column 63 point (by a lane, the loader or
prolongation) sends a message in the cycle after the write data are formed.
Lanes and prolongation send from their result registers, and the loader sends
for every beat that touches row 63 or group 15.

5.2 Message format
~~~~~~~~~~~~~~~~~~

An hx message has 29 bits and an hy message 48 bits. The two top bits give
the kind ([28:27] of hx, [47:46] of hy), and the remaining fields depend on it
as follows. An hx potential message carries one value and an hy potential
message a pair. Bits that a kind leaves unused are sent as 0.

=====  ================  ====================================================
Kind   Name              Fields
=====  ================  ====================================================
0      half-sweep        hx: [26:21] row, [19:0] value. hy: [45:40] column
                         ``c``, [19:0] value of ``c``, [39:20] value of
                         ``c + 2``. Kept pending until the commit
1      direct            fields as kind 0, written into the committed line
2      seam correction   hx: [25:21] cell row ``I``, [20:0] ``e(I, 31)``.
                         hy: [45:42] pair ``w``, [20:0] ``e(31, 2w)``,
                         [41:21] ``e(31, 2w + 1)``
3      load              hy only: [45:40] column, committed entries column
                         to column + 3 become 0
=====  ================  ====================================================

The corner message has 21 bits. With [20] clear, [19:0] is the potential of
``(63, 63)``. With [20] set it carries ``e(31, 31)`` in two beats on
consecutive cycles: [19:0] of ``e`` first and then its sign bit in [0].

5.3 Link timing and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every link has four register stages from the lane result register to the
neighbour's line: the tile output port register, one relay register in
cps_halo_xchg, the tile input port register and the pending or committed line.
Assertions in cps_tile check the output stage and the line updates, and
cps_halo_xchg checks its own stage.

The commit happens inside each pass, just before sq_done, and not by a
separate command. A half-sweep commits its pending line entries and the
corner, every other pass the corner alone. The commit waits long enough for
the neighbours' last messages: 32 cycles after the last window step of
SMOOTH, and in PROLONG 12 cycles after the last write and until the diagonal
tile's corner point has arrived. The sequencer must send each pass command to
the four tiles in the same cycle. SMOOTH covers up to 8 cycles of skew between
tiles, and PROLONG any skew (section 8). The loader has no pass of its own, so
the sequencer sends COMMIT after the last load beat. COMMIT waits 12 cycles
and then commits the corner.


6 Halo relay (cps_halo_xchg)
----------------------------

The relay connects the links in the pairs below with one register each, valid
reset to 0. Its ports are named by tile, ``{nw,ne,sw,se}_{hx,hy,hy_corner}_out_valid``
and ``_out_data`` (from the tiles) and ``_in_valid`` and ``_in_data`` (to the
tiles).

=========  =========================================
Link       Pairs
=========  =========================================
hx         NW and NE, SW and SE
hy         NW and SW, NE and SE
hy_corner  NW and SE, NE and SW
=========  =========================================


7 Commands
----------

Commands arrive on sq_cmd_valid, sq_cmd_op and sq_cmd_color. The tile accepts a
command only while it is idle, and sq_done is a one-cycle pulse at the end. The
cycle counts below were measured in the top-level workload run. Each is counted
from the clk edge that takes sq_cmd_valid to the first edge at which sq_done is
1. sq_cmd_valid must stay 0 while a pass runs, and op codes 5 to 7 must not be
sent.

=======  ========  ========================================  =================
Op       Name      Pass                                      Cycles
=======  ========  ========================================  =================
0        SMOOTH    one half-sweep of sq_cmd_color, commit    1,060 (2 lanes),
                                                             2,084 (1 lane)
1        RESTRICT  residual, 512 rs\_ beats, commit           2,064
2        PROLONG   mean and correction, seam exchange,       3,031
                   fine corrections, commit
3        COMMIT    wait 12 cycles, commit                    15
4        CLEAR     zero the committed halo lines and corner  3
=======  ========  ========================================  =================

CLEAR returns the committed lines and the corner to the state after reset. The
ld\_ and po\_ ports must be quiet while a command runs, and a command must not
start while ld\_ or po\_ traffic is in flight.


8 Prolongation
--------------

The top sends the tile's own 32x32 ``v_c`` over pr\_ in local raster order, two
cells per beat, cell ``2w`` in pr_data[19:0] and cell ``2w + 1`` in
pr_data[39:20]. The tile keeps two rows of cell corrections ``e`` in registers,
``e(I)`` in slot ``I mod 2``. Fine row ``2I`` uses ``e(I - 1)`` and ``e(I)``,
and fine row ``2I + 1`` uses ``e(I)`` and ``e(I + 1)``, so the tile works in
this order: mean(0), fine row 0, mean(1), fine rows 1 and 2, mean(2), fine rows
3 and 4, and so on to mean(31), fine rows 61 and 62, and fine row 63. Each mean
step fills the slot that the fine rows before it no longer need. Before fine
row 63 the hy neighbour's ``e(32, *)`` is copied into slot 0.

A mean step of cell row ``I`` reads word ``w`` of both colours of fine rows
``2I`` and ``2I + 1`` (four banks) for each pr\_ beat. The four words are
registered, and in the next cycle the tile forms
``e = v_c - ((v00 + v01 + v10 + v11 + 2) >>> 2)`` for cells ``2w`` and
``2w + 1``. These fine rows are not yet corrected. The ``e`` of column 31 goes
to the hx neighbour, all of row 31 to the hy neighbour, and ``e(31, 31)`` to the
diagonal tile.

A fine row visits word ``w`` of colour 0 and colour 1 for ``w`` from 0 to 15.
Each bank is read every second cycle and written three cycles after its read,
between two of its reads. Both slots rotate by two cells per word, so that
entry 0 holds cell ``2w``. The operands of the weighted sum are chosen in the
read cycle and added in two halves, the correction is formed in the next cycle
and added and limited in the one after, and the write follows. The correction
uses the cell rows ``I - 1``, ``I`` and ``I + 1``, reflected at the outer edge,
and the neighbours' ``e`` of column 32, row 32 and the corner, which the halo
buffer holds (section 5.1). A fine row waits until the hx neighbour's
``e(I + 1, 31)`` has arrived (all hy and corner values for row 63).

The pr\_ input is a four-entry queue with a registered pr_ready, which falls
when two entries are taken. Every beat taken is stored, at any edge and
whether the tile is idle or not, because the port register in front of the
queue runs on the free clock (section 14). pr_valid may fall without a beat
being taken, and beats may arrive before the PROLONG command. A PROLONG pass
takes 64 x 32 correction cycles plus the mean steps and their tails.

The tiles' pr\_ streams may run at different rates, so one tile can finish its
pass well after its neighbours. The corrected edge points of that tile go
straight to its neighbours' committed lines, but its point ``(63, 63)`` goes
to the diagonal tile's pending corner, which only that tile's commit copies.
A PROLONG pass therefore ends only after the diagonal tile's corrected corner
point has arrived. Without this wait, a tile that finishes first would commit
the old corner, and its next half-sweep would use it. With lockstep tiles the
point arrives within the 12-cycle drain, so the pass takes no longer.


9 Load and read-out
-------------------

A load beat on ld\_ writes word ``ld_group`` of both colours of row ``ld_row``,
``v = 0`` and ``rho`` = the sample, in the cycle after the port register. Samples
0 and 2 go to the colour of column ``4g`` and samples 1 and 3 to the other.
ld\_ has no back-pressure and accepts a beat every cycle.

A read-out request on po\_ reads word ``po_group`` of both colours of row
``po_row``. po_valid and po_data follow exactly 3 cycles after po_req, and a
request can be made every cycle.


10 Latencies
------------

The latencies that verification relies on are listed below.

==================================  ===========================================
Path                                Cycles
==================================  ===========================================
cps_lane, in_valid to out_valid     12
SMOOTH, bank read to write          17 (2 lanes), 19 (1 lane)
halo link, result to halo line      4
po_req to po_valid                  3
sq_cmd_valid to first bank read     2
==================================  ===========================================


11 Registers and size
---------------------

The register count of the tile, with two lanes, is listed below as
synthesized, without the bits that nothing reads.

=====================================  ========
Group                                  Flops
=====================================  ========
halo committed lines                   2,560
halo pending lines (one colour)        1,344
halo corner and hx taps                122
prolongation e rows                    1,344
prolongation queue and pipeline        895
two lanes                              1,966
restriction and rs\_ queue              1,059
window (4 rows, 2 colours, 3 words)    992
row buffer                             680
stencil                                329
port registers                         382
write-back and control                 153
total                                  11,826
=====================================  ========

A trial synthesis of the tile with two lanes, against the slow-corner RVT
library only and with no constraints on the ports, gave 47,026 cells, of which
11,826 are registers. That synthesis spends any spare time on area, so its
estimate at 1,000 ps always ends a few picoseconds above zero (17 ps). Asked to
close at 850 ps instead, it closed with 154 ps to spare at 1,000 ps, which is
the margin kept for placement. The worst paths are then the partial products
of the residual multiplier and the first lane stages, at 19 to 20 cells each.
The full synthesis of the flow, with all three threshold flavours and the port
constraints, gave 47,090 cells, 11,845 registers and 5.5% SLVT. This is below
the specification's ceiling of 50,000 cells and 1.9 times the plan's estimate
of 25,000.


12 Lane count
-------------

``LANES`` is 1 or 2 and defaults to 2. Any other value declares an unpacked
array of size 0, which stops elaboration without a system task. Three lanes
would need a third word from a single-port bank in every cycle.


13 Departures from the plan
---------------------------

The specification departs from the plan in these points:

- Pending halo values are committed at the end of each pass by the tile, not
  by the sequencer. COMMIT remains for the load, which has no pass.
- The pending copy holds only the colour of the half-sweep in progress, and
  potentials of prolongation and loading go straight to the committed lines.
  During prolongation the pending entries hold the neighbours' seam-cell
  corrections.
- CLEAR zeroes the committed halo lines and the corner only. The load already
  sets ``v = 0``.
- The halo message carries a kind field in place of the two presence bits, so
  that loads, seam corrections and potentials share the links.
- The root has 19 bits, not 20, from the radicand bound of section 3.
- The restricted residual is divided by 16, as the reference model does.


14 Clock gates and reset register
---------------------------------

From release 1.2 the tile is clocked only where it works (:doc:`power`,
section 3). Each of the eight banks sits behind a clock gate enabled by its
ce. Each lane is gated by ``smoothing``, the restriction unit and its rs\_
queue by ``restricting``, and the prolongation unit by ``prolonging``, a
PROLONG command in the command port register, a seam message in the halo
port registers, a pr\_ beat in its port register, or the first cycle after
reset, in which pr_ready rises. pr_ready stays 1 while the unit's clock is
stopped, so the pr\_ port register (pr_valid with pr_ready, and pr_data) runs
on the free clock, and a beat that it holds opens the gate for the next edge,
which puts the beat into the queue. The gate's enable thus has no path from a
port. The gates are ICGx1 cells behind cps_clock_gate, whose SE is scan_en,
and the unit gates open in reset. Synthesis turns every load enable of sixteen bits or
more into a gate of its own (447 gates over 5,394 bits).

The reset reaches the enable of every gate that synthesis puts in front of a
register with a synchronous reset, and those gates' clocks lead the
registers' by up to 120 ps. Taken straight from the port with its budget of
600 ps, it missed the gates' setup by up to 34 ps (run 019), so the logic
behind the input port registers takes its reset through one register
(``reset_n``). The input port registers keep the port's reset, so that a
command that the top sends in the first cycle after its reset is held until
the logic behind them leaves reset one cycle later. Every output holds its
reset value one cycle longer after a reset. A trial that moved every reset of
the tile lost the CLEAR command that the sequencer sends in the first cycle
after reset and hung every run; as built, all twelve bench runs pass, the
reset runs among them.
