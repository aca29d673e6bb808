Coarse levels (cps_coarse)
==========================

cps_coarse holds levels 1 to 3 of the multigrid hierarchy in four SRAM macros
and runs every step at those levels with one smoother lane, one operator
datapath and one prolongation datapath. It also turns the four tiles'
restriction streams into level-1 words (gather) and sends the level-1
potentials back to them (scatter). The sequencer drives it with one command at
a time and waits for the done pulse. Every result is bit-exact to the
definitions in :doc:`numerics`.

The unit contains the modules listed below.

=====================  =========================================================
Module                 Function
=====================  =========================================================
cps_coarse             macro port arbitration, storage, write-back assertion
cps_coarse_ctrl        command sequence, stream reads, groups, point selection
cps_coarse_window      stream staging and line buffer of column pairs
cps_lane               smoother lane, the same module as in the tiles
cps_coarse_operator    operator ``N`` for the FAS right-hand side and residual
cps_coarse_prolong     coarse correction and bilinear interpolation
cps_coarse_merge       word assembly of write-backs, clamp counter
cps_coarse_restrict    cell sums of the residual, next-level word pairs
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
of each point. That level is not read again before the next RESTRICT overwrites
it.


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
3   PROLONG   corrections ``e`` at level ``l + 1`` (red, black), then four
              interpolation passes into level ``l`` (row parity 0 and 1, red
              and black)
4   SCATTER   level-1 potentials to the four tiles, 512 pr\_ beats each
==  ========  =================================================================

RESTRICT accepts levels 1 and 2, and PROLONG accepts levels 1 and 2 (level 3
to 2, level 2 to 1). Other operation codes finish at once with a done pulse.


3 Stream and window
===================

3.1 Line buffer
---------------

A pass reads its level row by row, both colours, and feeds the column pairs
into a line buffer of 99 entries (42 bits, two 21-bit values). Rows -1 and N
are reflections, so the stream order is row 0, rows 0 to N - 1, row N - 1. With
``Q = N/2`` pairs a row, new pairs enter ``3Q + 2`` entries from the head, so
the taps see four consecutive rows at pairs ``m - 1``, ``m`` and ``m + 1``.
Tap row 2 holds the row being processed. At the first and last pair of a row,
the outer column is replaced by its neighbour, which is the reflection of
column -1 and column N.

Two staging slots sit in front of the line buffer, each holding the red and
black words of one word position. The stream reader fills a slot with one read
of each colour (one cycle at level 1, two at levels 2 and 3) and takes the
lowest priority on the macro port.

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
through the lane or datapath. The last result of the group triggers the
write-back in the next cycle, which always wins the macro port. A level-1 word
of eight points is written twice, after each group of four points. The first
write carries the untouched half in the tags, and the second carries the first
group's new values, so each write holds data read at most one group earlier.
The group sizes are listed below.

=============  ===========  ===========================  =====================
Pass           Level        Group                        Read to write-back
=============  ===========  ===========================  =====================
SMOOTH         1, 2         4 points (half a level-1     18 cycles
                            word, a whole level-2 word)
SMOOTH         3            2 points (one word)          16 cycles
operator       1, 2, 3      as SMOOTH                    12 or 10 cycles
correction     2, 3 target  one coarse word              at most 12 cycles
interpolation  1, 2 target  4 fine points                8 cycles
=============  ===========  ===========================  =====================

The figures assume the lane latency of 12 cycles and the operator latency of 6
cycles. A concurrent assertion in cps_coarse checks that every write-back to
any macro follows a read of the same word by at most 20 cycles. Writes of new
words (gather, restriction) are not write-backs and are excluded. The worst
interval measured over all commands is 18 cycles.


4 Smoothing
===========

A half-sweep issues one point per cycle to the lane, the point of colour
``cmd_color`` in each column pair of rows 0 to N - 1. The lane receives rho and
the level and computes the update of :doc:`numerics`, and its scale input is
tied to zero. The macro accesses per group are listed below.

=====  ====================  ===================  ====================  =========
Level  Stream reads          Own-reads            Write-backs           Limit
=====  ====================  ===================  ====================  =========
1      1 per colour macro    2 per word           2 per word            lane
       per 8 pairs
2      2 per 4 pairs         1 per word           1 per word            staging
3      2 per 2 pairs         1 per word           1 per word            port
=====  ====================  ===================  ====================  =========

Level 1 runs at one point per cycle, since the red and black macros carry the
five accesses of eight points on separate ports. Level 3 needs four accesses
on one port for every two points and runs at two cycles a point. Level 2 needs
four accesses for four points but reaches only about 1.8 cycles a point,
because a group starts only when the staging holds every pair that its steps
will insert, and a level-2 slot holds only four pairs.


5 Operator pass
===============

After a GATHER or RESTRICT, each point of the new level gets
``rho = clamp(r_c + N(v_c), 0, 4095)``, where ``r_c`` is the clamped residual
held in the rho field. The pass runs once for red and once for black with the
same groups as SMOOTH. Every result that is changed by the clamp increments
clamp_count, which saturates at 65,535 and is cleared only by reset. The
operator pipeline is listed below.

=====  ==================================================================
Stage  Work
=====  ==================================================================
1      ``Sxx = vE + vW - 2vP``, ``Syy = vN + vS - 2vP``, ``draw``
2      ``H + Sxx`` and ``H + Syy`` (25 bits)
3      four partial products, each with the low 12 bits of one operand apart
4      ``(H + Sxx)(H + Syy)`` and ``draw^2`` from the partial products
5      ``D = 16 (H + Sxx)(H + Syy) - draw^2`` (52 bits)
6      ``N = D >>> (11 + 4l)``
=====  ==================================================================


6 Restriction between coarse levels
===================================

RESTRICT ``l`` streams level ``l`` and handles one cell at each column pair of
the odd rows ``J``. The four points of the cell, rows ``J - 1`` and ``J``, go
through the operator datapath in four cycles. Before the eight cells of a word
position are issued, four reads fetch the rho fields of both rows and colours.
cps_coarse_restrict sums ``v`` and ``rho - N`` over the four points and forms
``v_c = (sum_v + 2) >>> 2`` and ``r_c = clamp12((sum_r + 2) >>> 2)``. When a
word pair of level ``l + 1`` is complete, its red word and then its black word
are written.


7 Prolongation between coarse levels
====================================

PROLONG ``l`` first streams level ``l`` and forms
``e = v_c - ((v00 + v01 + v10 + v11 + 2) >>> 2)`` for each cell, one pass per
colour of the coarse word. Each coarse word is read, its points are replaced by
their corrections, and it is written back. Four passes then stream the
corrections of level ``l + 1`` and add
``(9 e + 3 e_row + 3 e_column + e_diagonal + 8) >>> 4`` to every fine point,
saturated to 20 bits. Each pass handles one fine row parity and one colour,
two fine points per coarse column pair, so its groups are the words of that
row and colour. The reflection of ``e`` at the grid edge is the reflection of
the stream (section 3.1).


8 Gather and scatter
====================

During GATHER every tile sends its 32x32 cells in local raster order, two cells
a beat. A buffer for each tile collects eight beats, which are one word of
each colour, and then writes both level-1 macros in one cycle. The buffer's
rs\_ready is low until that write. The flushes of the four tiles take turns in
the order NW, NE, SW, SE. The mapping of beat ``b`` (local row ``R' = b >> 4``,
column pair ``q = b & 15``) is given below.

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

SCATTER reads one word of each colour for a tile whose buffer is empty and
sends the eight beats of that half row, with the same mapping. Each tile
drains its own buffer, so a tile that holds pr\_ready low delays only itself.


9 Cycle counts
==============

The cycles of each command as built are listed below, from the command strobe
to the done pulse. GATHER and SCATTER depend on the tiles' stream rates. Their
figures were measured with streams valid or ready about half the time.

=====================  ==========  =========  ======================
Command                Cycles      Count per  Cycles per V-cycle
                                   V-cycle
=====================  ==========  =========  ======================
SMOOTH, level 1        2,134       4          8,536
SMOOTH, level 2        988         4          3,952
SMOOTH, level 3        310         8          2,480
GATHER                 5,745       1          5,745
RESTRICT 1 to 2        8,097       1          8,097
RESTRICT 2 to 3        2,364       1          2,364
PROLONG 3 to 2         2,813       1          2,813
PROLONG 2 to 1         9,534       1          9,534
SCATTER                1,210       1          1,210
Total                                         44,731
=====================  ==========  =========  ======================

This is about 11,000 cycles above the estimate in :doc:`index`, section 3, so
with the level-0 steps a V-cycle takes about 53,000 cycles and a frame of 16
V-cycles misses the 2 ms limit (about 2.6 ms). The passes are issue-limited at
one point per cycle except where noted in section 4. The largest costs that
remain to be recovered are the two correction passes at level 1 (about 4,200
cycles, one pass for both colours would halve them), the four interpolation
passes at level 1 (about 5,200 cycles, a second prolongation datapath would
halve them), the operator passes (which the plan folds into the first
pre-smoothing half-sweep) and the level-2 staging limit (about 1,700 cycles).


10 Verification status
======================

A unit-level testbench drove every command and compared the macro contents and
the pr\_ beats with the reference model's functions (half_sweep, fas_rhs,
restrict, residual, prolong, pack_prolongation_beats) on two random fields.
Every level-1, level-2 and level-3 word and every beat matched, and
clamp_count matched the model's count. The runs used the simulator in four
states and Verilator 5, with no assertion failure. They used a lane that forms
the coarse term as ``rho << (5 + 4l)``, which :doc:`numerics` requires. The
system testbench has not yet run the unit, and no synthesis of it has been
done, so timing at 1.0 GHz and the cell count are unchecked.
