Coarse levels (cps_coarse)
==========================

cps_coarse holds levels 1 to 3 of the multigrid hierarchy in four SRAM macros
and runs every step at those levels. It has one smoother lane, two operator
datapaths, a prolongation datapath for two fine points and a correction unit
that works on the macros directly. It also turns the four tiles' restriction
streams into level-1 words (gather) and sends the level-1 potentials back to
them (scatter). The sequencer drives it with one command at a time and waits
for the done pulse. Every result is bit-exact to the definitions in
:doc:`numerics`.

The unit contains the modules listed below.

=====================  =========================================================
Module                 Function
=====================  =========================================================
cps_coarse             macro port arbitration, storage, tag line, write-back
                       assertion
cps_coarse_ctrl        command sequence, stream reads, groups, point selection
cps_coarse_window      stream staging and line buffer of column pairs
cps_lane               smoother lane, the same module as in the tiles
cps_coarse_operator    operator ``N`` for the FAS right-hand side and residual
                       (two instances)
cps_coarse_prolong     bilinear interpolation of two fine points
cps_coarse_correct     corrections ``e`` of a coarse level from the fine words
cps_coarse_merge       word assembly of write-backs, over-relaxation at
                       level 3, clamp counter
cps_coarse_restrict    cell sums of the residual, next-level word pairs, sum
                       of the level-3 residual
cps_coarse_gather      rs\_ beats of the four tiles into level-1 words
cps_coarse_scatter     level-1 potentials onto the four pr\_ streams
=====================  =========================================================


1 Storage
=========

1.1 Macros
----------

Each level sits in its own macros, listed below. Every word holds points of one
colour of one row, each as 32 bits ``{v[19:0], rho[11:0]}`` with point ``n`` in
bits ``[32n+31:32n]``.

==============  ================  =====  ==============  ======================
Instance        Macro             Level  Points a word   Address of word ``w``
==============  ================  =====  ==============  ======================
u_level1_red    fakeram7_256x256  1      8 (red only)    ``I*4 + w``
u_level1_black  fakeram7_256x256  1      8 (black only)  ``I*4 + w``
u_level2        fakeram_256x128   2      4               ``(I*2 + k)*4 + w``
u_level3        fakeram7_128x64   3      2               ``(I*2 + k)*4 + w``
==============  ================  =====  ==============  ======================

With ``c0 = (k + I) mod 2`` for colour ``k`` in row ``I``, point ``n`` of word
``w`` lies in column ``c0 + 2Pw + 2n``, where ``P`` is the number of points a
word. Every level has four words per colour and row. Column pair ``p`` of a row
(columns ``2p`` and ``2p + 1``) is therefore point ``p mod P`` of word
``p div P`` of both colours, and the even column belongs to colour ``I mod 2``.

1.2 Temporary contents
----------------------

Two fields carry other values between commands. From a GATHER or RESTRICT until
its operator pass, the rho field of the new level holds the restricted residual
``r_c``, already clamped to 12-bit signed. During a PROLONG, the word of the
coarser level holds the correction ``e`` (21 bits, signed) in bits ``[31:11]``
of each point, with bits ``[10:0]`` zero. That level is not read again before
the next RESTRICT overwrites it.


2 Commands
==========

The commands and their passes are listed below. A pass streams one level
through the window (section 3) and handles every point or cell in raster order.
cps_coarse accepts a command only while idle and raises done for one cycle
when all its writes have completed.

==  ========  =================================================================
op  Command   Passes
==  ========  =================================================================
0   SMOOTH    one half-sweep of colour cmd_color at level cmd_level
1   GATHER    512 rs\_ beats of every tile into level 1, then operator passes
              at level 1, red then black
2   RESTRICT  residual and cell means of level ``l = cmd_level`` into level
              ``l + 1``, then operator passes at ``l + 1``, red then black
3   PROLONG   corrections ``e`` of level ``l + 1`` in one run of the
              correction unit, then four interpolation passes into level
              ``l`` (row parity 0 and 1, red and black)
4   SCATTER   level-1 potentials to the four tiles, 512 pr\_ beats each
==  ========  =================================================================

RESTRICT accepts levels 1 and 2, and PROLONG accepts levels 1 and 2 (level 3
to 2, level 2 to 1). Other operation codes finish at once with a done pulse.


3 Stream and window
===================

3.1 Line buffer
---------------

A pass reads its level row by row, both colours, and feeds the column pairs
into a line buffer of 99 entries. Rows -1 and N are reflections, so the stream
order is row 0, rows 0 to N - 1, row N - 1. Tap row ``r`` is entries ``32r``
to ``32r + 2`` at every level, with new pairs entering at entry 98. With
``Q = N/2`` pairs a row, a pair that leaves a tap row skips 16 entries at
level 2 and 24 at level 3, so the rows at the taps are ``Q`` pairs apart and
the taps see four consecutive rows at pairs ``m - 1``, ``m`` and ``m + 1``.
Tap row 2 holds the row being processed. The 51 entries used at every level
hold 42 bits (two 21-bit values). The 48 skipped entries serve level 1 only,
whose potentials fit 20 bits, and hold 40 bits. At the first and last pair of a row,
the outer column is replaced by its neighbour, which is the reflection of
column -1 and column N.

Two staging slots of eight entries sit in front of the line buffer. The stream
reader fills them with one read of each colour at a word position (one cycle
at level 1, two at levels 2 and 3) and takes the lowest priority on the macro
port. The use of the slots depends on the level, as listed below.

=====  ===============================  ===================
Level  Word pair                        Staged word pairs
=====  ===============================  ===================
1      one slot, 8 pairs                2
2      one half of a slot, 4 pairs      4
3      one slot, 2 pairs                2
=====  ===============================  ===================

A level-2 half slot is freed as soon as its four pairs have entered the line
buffer, so the reader runs up to 16 pairs ahead at level 2 as at level 1.

3.2 Half-sweep rule
-------------------

Every neighbour value comes from the line buffer. A row is streamed completely
before the pass writes any word of it, because the first group of row ``J``
starts when the tail of the stream is already at row ``J + 1``. The line
buffer therefore holds only values from before the half-sweep, and a read of
the colour being updated never returns a new value. This departs from the
plan, which kept a one-row buffer of old words. The line buffer replaces it
because the restriction pass needs four rows of neighbours anyway, and one
structure then serves every pass.

3.3 Groups and write-back
-------------------------

The points of a pass are issued in groups. Two cycles before its first point, a
group reads its own word (the own-read). The own-read supplies rho and the
fields that the write-back keeps, and the group's result tags carry them
alongside the lane or datapath. The tags travel in one shift register in
cps_coarse (the tag line), which is tapped at stage 2 for interpolation, stage
6 for the operators and stage 12 for the lane. All twelve stages hold 77
bits, because the over-relaxation at level 3 needs the old potential of the
point. The last result of the group triggers the
write-back in the next cycle, which always wins the macro port. A level-1 word
of eight points is written twice in a half-sweep or operator pass, after each
group of four points. The first write carries the untouched half in the tags,
and the second carries the first group's new values, so each write holds data
read at most one group earlier. The group sizes are listed below.

=============  ===========  ===========================  =====================
Pass           Level        Group                        Read to write-back
=============  ===========  ===========================  =====================
SMOOTH         1, 2         4 points (half a level-1     18 cycles
                            word, a whole level-2 word)
SMOOTH         3            2 points (one word)          16 cycles
operator       1, 2, 3      as SMOOTH                    12 or 10 cycles
interpolation  1, 2 target  one fine word, 2 points a    8 or 6 cycles
                            step
=============  ===========  ===========================  =====================

The figures assume the lane latency of 12 cycles, the operator latency of 6
cycles and the interpolation latency of 2 cycles. cps_coarse_correct writes
each coarse word 2 cycles after reading it (section 7.1). An assertion in
cps_coarse checks that every write-back to any macro, from a group or from
cps_coarse_correct, follows a read of the same word by at most 20 cycles.
A second assertion checks that a gather write never meets a write-back or a
restriction write. Both act only once a reset has been seen and while rst_n is
high, because the reset synchronizer and the registers may start in any
state. Writes of new words (gather, restriction) are not write-backs and
are excluded. The worst interval measured over all commands is 18 cycles.


4 Smoothing
===========

A half-sweep issues one point per cycle to the lane, the point of colour
``cmd_color`` in each column pair of rows 0 to N - 1. The lane receives rho and
the level and computes the update of :doc:`numerics`, and its scale input is
tied to zero. At level 3 cps_coarse_merge over-relaxes the lane's result in
the cycle it arrives, with the old potential from the tag line, as
``sat20(vP + ((27 (u - vP)) >>> 4))``. The write-back keeps its cycle, so the
read-to-write interval is unchanged. The macro accesses per group are listed below.

=====  ====================  ===================  ====================  =========
Level  Stream reads          Own-reads            Write-backs           Limit
=====  ====================  ===================  ====================  =========
1      1 per colour macro    2 per word           2 per word            lane
       per 8 pairs
2      2 per 4 pairs         1 per word           1 per word            port
3      2 per 2 pairs         1 per word           1 per word            port
=====  ====================  ===================  ====================  =========

Level 1 runs at one point per cycle, since the red and black macros carry the
five accesses of eight points on separate ports. Level 2 needs four accesses
on one port for four points and takes about 1.1 cycles a point (568 cycles for
512 points). Level 3 needs four accesses on one port for every two points and
runs at two cycles a point.


5 Operator pass
===============

After a GATHER or RESTRICT, each point of the new level gets
``rho = clamp(r_c + N(v_c), 0, 4095)``, where ``r_c`` is the clamped residual
held in the rho field. At level 3 the rounded mean ``m`` of the level's 256
``r_c`` values is subtracted as well, ``rho = clamp(r_c - m + N(v_c), 0,
4095)``. cps_coarse_restrict sums the ``r_c`` values as it writes them during
RESTRICT 2 (section 6) and holds ``m = (sum + 128) >>> 8`` until the next
RESTRICT 2. The sum is cleared when the restriction pass of a RESTRICT 2
starts, and by reset. An assertion in cps_coarse checks that all 256 cells
have been summed whenever a level-3 operator result is merged. The pass runs
once for red and once for black with the same groups as SMOOTH. Every result that is changed by the clamp increments
clamp_count, which saturates at 65,535 and is cleared only by reset. The
operator pipeline is listed below.

=====  ==================================================================
Stage  Work
=====  ==================================================================
1      ``Sxx = vE + vW - 2vP``, ``Syy = vN + vS - 2vP``, ``draw`` (22 bits)
2      ``H + Sxx`` and ``H + Syy`` (23 bits)
3      two partial products of ``(H + Sxx)(H + Syy)``, split at bit 12 of
       ``H + Syy``, and three of ``draw^2``, split at bit 11 of ``draw``
4      ``(H + Sxx)(H + Syy)`` and ``draw^2`` from the partial products
5      ``D = 16 (H + Sxx)(H + Syy) - draw^2`` (49 bits)
6      ``N = D >>> (11 + 4l)`` (34 bits)
=====  ==================================================================

The potentials have 20 bits, so ``|D|`` stays below 2^47 and the widths above
are exact. Bit 1 of a square is always zero and is not stored. The operator
pass uses the first instance, u_operator, only. The second, u_right_operator,
serves the residual pass (section 6).


6 Restriction between coarse levels
===================================

RESTRICT ``l`` streams level ``l`` and handles one cell at each column pair of
the odd rows ``J``. A step takes both points of one row of the cell, row
``J - 1`` first, so a cell takes two cycles. u_operator takes the even column
and u_right_operator the odd one. The second instance runs in step with the
first and shares its tags in the tag line.

The cells of one word position (eight at level 1, four at level 2) form a span.
The rho fields of both rows and colours of a span are fetched into a register
of four words, with two reads at level 1, where both colour macros are read at
once, and four reads at level 2. The fetch starts one cycle before the last
step of the preceding span in the same row, or anywhere in the even row before
the first span of a row. The words of row ``J - 1`` are overwritten only after
the last step has used them, and those of row ``J`` one cycle later. Level-1
spans therefore follow each other without a gap, and level-2 spans leave a gap
of two cycles.

cps_coarse_restrict adds ``v`` and ``rho - N`` of the two points of a row in
one cycle and those of the two rows in the next. It forms
``v_c = (sum_v + 2) >>> 2`` and ``r_c = clamp12((sum_r + 2) >>> 2)``. When a
word pair of level ``l + 1`` is complete, its red word and then its black word
are written. During RESTRICT 2 every clamped ``r_c`` is also added to a 20-bit
sum, from which the operator passes at level 3 take the mean (section 5).


7 Prolongation between coarse levels
====================================

7.1 Corrections
---------------

PROLONG ``l`` first forms ``e = v_c - ((v00 + v01 + v10 + v11 + 2) >>> 2)`` for
every point of level ``l + 1`` in cps_coarse_correct, which reads and writes the
macros itself and uses neither the window nor a point datapath. A unit is the
red and the black word of level ``l + 1`` at word position ``w`` of row ``I``.
Its cells lie in the fine words of rows ``2I`` and ``2I + 1`` at the same word
position, since column pair ``p`` of a fine row is point ``p mod P`` of both
colour words (section 1.1). Cell ``n`` of the unit belongs to point
``n >> 1`` of the coarse word of colour ``(n + I) mod 2``.

A unit takes a period of four cycles, and the periods of successive units
overlap. The accesses of unit ``u`` are listed below, counted from the start
of the command.

=========  ======================  ======================  ==================
Cycle      Fine reads, level 1     Fine reads, level 2     Coarse macro
           (both macros)
=========  ======================  ======================  ==================
4u                                 row ``2I``, red
4u + 1                             row ``2I``, black
4u + 2     row ``2I``              row ``2I + 1``, red
4u + 3     row ``2I + 1``          row ``2I + 1``, black
4u + 4                                                     read red word
4u + 5                                                     read black word
4u + 6                                                     write red word
4u + 7                                                     write black word
=========  ======================  ======================  ==================

The fine values of a cell are summed as they arrive. When a coarse word
arrives, its four corrections are formed as ``(4 v_c - sum + 1) >>> 2``, which
equals the definition above and needs a single adder. From level 2, two units
are summed at the same time, so the eight cell sums are used as two banks of
four. A PROLONG from level 2 to 1 runs 128 units and one from level 3 to 2
runs 64.

7.2 Interpolation
-----------------

Four passes then stream the corrections of level ``l + 1`` and add
``(9 e + 3 e_row + 3 e_column + e_diagonal + 8) >>> 4`` to every fine point,
saturated to 20 bits. Each pass handles one fine row parity and one colour,
and its groups are the words of that row and colour. A step takes one coarse
column pair, whose two coarse points each lie over one fine point of the pass.
The two halves of cps_coarse_prolong form both in the same cycle, and the
merge writes them to slots ``2k`` and ``2k + 1`` of the fine word, so a pass
advances one coarse pair a cycle. The reflection of ``e`` at the grid edge is
the reflection of the stream (section 3.1).


8 Gather and scatter
====================

During GATHER every tile sends its 32x32 cells in local raster order, two cells
a beat. A buffer for each tile collects two beats, which are two points of the
word of each colour, and then writes a quarter of both level-1 words. The
first quarter of a word is written at once. Every later quarter reads both
words in one cycle and writes them in the next, with the other points taken
from the read. The buffer's rs\_ready is low until its write. The flushes of
the four tiles take turns in the order NW, NE, SW, SE. The mapping of beat
``b`` (local row ``R' = b >> 4``, column pair ``q = b & 15``) is given below.

======  ===================  ====================  ==========================
Tile    Level-1 row ``I``    Word ``w``            Cell 0 and cell 1
======  ===================  ====================  ==========================
NW      ``R'``               ``q >> 3``            even, odd column of pair
                                                   ``q & 7``
NE      ``R'``               ``3 - (q >> 3)``      odd, even column of pair
                                                   ``7 - (q & 7)``
SW      ``63 - R'``          ``q >> 3``            as NW
SE      ``63 - R'``          ``3 - (q >> 3)``      as NE
======  ===================  ====================  ==========================

SCATTER reads one word of each colour for every two beats of a tile and holds
those two beats, with the same mapping. A tile may read again in the cycle its
second beat is accepted. The reads take turns round robin, so that the four
tiles advance together and none waits long for its neighbours' seam values.
The tiles give the same result for any skew between their pr\_ streams
(:doc:`tile`, section 8), so the order of service affects only the time. A
tile that holds pr\_ready low delays only itself.


9 Cycle counts
==============

The cycles of each command as built are listed below, from the command strobe
to the done pulse. They were measured in the second V-cycle of the system
testbench's workload run, with the default sweep counts (NU3 = 5). GATHER
and SCATTER depend on the tiles' stream rates.

=====================  ==========  =========  ======================
Command                Cycles      Count per  Cycles per V-cycle
                                   V-cycle
=====================  ==========  =========  ======================
SMOOTH, level 1        2,135       4          8,540
SMOOTH, level 2        568         4          2,272
SMOOTH, level 3        311         10         3,110
GATHER                 6,666       1          6,666
RESTRICT 1 to 2        4,387       1          4,387
RESTRICT 2 to 3        1,568       1          1,568
PROLONG 3 to 2         1,280       1          1,280
PROLONG 2 to 1         2,996       1          2,996
SCATTER                3,215       1          3,215
Total                                         34,034
=====================  ==========  =========  ======================

The passes of the longer commands split as listed below.

=================  ======================  ===================  ===============
Command            First part              Operator passes      Interpolation
                                                                passes
=================  ======================  ===================  ===============
GATHER             2,071 (tile streams)    2,297 and 2,298
RESTRICT 1 to 2    3,180 (residual)        603 and 603
RESTRICT 2 to 3    929 (residual)          319 and 319
PROLONG 3 to 2     263 (corrections)                            4 x 254
PROLONG 2 to 1     519 (corrections)                            4 x 619
=================  ======================  ===================  ===============

With the level-0 steps and the sequencer's own cycles, the workload run
reports vcycle_cycles = 38,497 and color_cycles = 46,739, counted as
:doc:`top`, section 1.4, gives. A frame then takes
3 x (46,739 + 15 x 38,497) = 1,872,582 cycles, 6.4% below the limit of
2,000,000. Each further level-3 sweep adds 628 cycles to a V-cycle, so NU3 =
15 gives 1,872,582 + 10 x 48 x 628 = 2,174,022 cycles and exceeds the limit.
The level-1 half-sweeps and operator passes run at one point per
cycle on the single lane and the single operator and take 13,135 cycles. The
tiles' streams set another 5,286 cycles in GATHER and SCATTER. SCATTER reads
the macros once for every two beats and takes about 300 cycles more than with
a buffer of a whole half row for each tile.


10 Verification status
======================

A unit-level testbench drove every command and compared the macro contents and
the pr\_ beats with the reference model's functions (half_sweep, fas_rhs,
restrict, residual, prolong, pack_prolongation_beats) on three random fields.
Every level-1, level-2 and level-3 word and every beat matched, and
clamp_count matched the model's count. The runs used the simulator in four
states and Verilator 5, with no assertion failure. The write-back assertion
fired in both when its limit was lowered to 15 cycles. That testbench was not
run again after the tag line, the operator widths and the gather and scatter
buffers changed.

Every run of the system testbench (workload, flat, seams, zero_color, stalls,
ring, reset_core, reset_ring, reset_both, sweeps, extremes, nvc16) passes in
Verilator 5 with the current RTL. The workload run also passes with cps_coarse
replaced by the netlist that Yosys (read_slang) writes from the RTL, as the
mutation check of the sign-off reads it. The RTL writes no vector through a
part-select or an index with a variable base, because Yosys turns such a
write into a shift of negative offset that Verilator reads as zero. Such
writes are decoded in loops instead. Every register array and array port is
a packed array, so that the sign-off's RTL reader maps the arrays to
flip-flops and infers no memory. Because an element of a packed array is
unsigned, the cell sums of cps_coarse_correct are sign-extended explicitly.

The workload run also passes when Verilator starts every register at random
(six seeds) or at all ones.

A synthesis of the top at the slow corner, without placement and with wires
estimated from the area, gives 47,943 cells, 11,708 of them registers, and
meets the 1.0 ns clock with 20 ps of slack (run 121). The register counts of cps_coarse
are given in section 11.


11 Registers
============

The flip-flops of each instance after synthesis of the top are listed below.
The assertion history in cps_coarse has no other load and is removed by
synthesis, as are registers that hold a constant.

================  ===================  ==========
Instance          Module               Flip-flops
================  ===================  ==========
u_window          cps_coarse_window    4,692
cps_coarse        tag line             924
u_lane            cps_lane             797
u_ctrl            cps_coarse_ctrl      759
u_gather          cps_coarse_gather    599
u_right_operator  cps_coarse_operator  420
u_operator        cps_coarse_operator  414
u_restrict        cps_coarse_restrict  400
u_scatter         cps_coarse_scatter   372
u_merge           cps_coarse_merge     281
u_correct         cps_coarse_correct   279
u_prolong         cps_coarse_prolong   124
Total                                  10,061
================  ===================  ==========

The lane and the operators carry no tags of their own. Their results are
matched with the tag line by their fixed latencies.
