Numerics
========

The solver computes, for each colour, the transport potential ``u`` that solves
``det(D2 u) = f`` on a 128 x 128 grid with the boundary mapped onto itself. It
stores only the deviation ``v = u - u_ref`` from the paraxial reference
``u_ref = (x^2 + y^2) / 2``, whose second differences are ``h^2`` along both
axes and whose cross difference is 0. All arithmetic is integer and is defined
exactly here. The reference model (``model/cps_model.py``) implements this text
and is bit-exact with the RTL at the density and phase ports. Operators
``>>`` and ``>>>`` are arithmetic right shifts, which round towards minus
infinity.

1 Grid, levels and colours
--------------------------

Row ``R`` counts from north and column ``C`` from west. The four levels are
cell-centred, so coarse cell ``(I, J)`` of level ``l + 1`` covers fine points
``2I .. 2I+1`` and ``2J .. 2J+1`` of level ``l``. The levels and their constants
are listed below (``h0`` is the level-0 grid spacing). The unit column gives the
density step of the right-hand side and of the operator ``N`` at that level.

=====  =========  =======  =========  =========  ======  ===========  ===========
Level  Grid       Spacing  ``c_l``    ``H_l``    Unit    ``t`` shift  ``N`` shift
=====  =========  =======  =========  =========  ======  ===========  ===========
0      128 x 128  h0       128        256        1/2048  see 4        9
1      64 x 64    2 h0     512        1,024      1/512   9            15
2      32 x 32    4 h0     2,048      4,096      1/512   13           19
3      16 x 16    8 h0     8,192      16,384     1/512   17           23
=====  =========  =======  =========  =========  ======  ===========  ===========

The colour of a point is ``(R + C) mod 2`` with the level's own indices, and red
(colour 0) is swept before black at every level. A neighbour index of -1 reads
index 0 and an index of ``N_l`` reads ``N_l - 1``, each coordinate on its own and
diagonals included. This reflects ``v`` about the half cell at the outer edge of
every level.

2 Number formats
----------------

The stored and intermediate quantities have the following formats.

=====================  ============================  =========================================
Quantity               Format                        Unit and range
=====================  ============================  =========================================
``v``                  20-bit signed                 ``h0^2 / 256``, so +-2,048 ``h0^2``
``f`` (sample)         12-bit unsigned               0 to 4,095
colour sum             26-bit unsigned               16,384 samples
``s``                  20-bit unsigned               ``floor(2^39 / sum)``, at most 2^20 - 1
level-0 right side     18-bit unsigned               ``(f s + 2^13) >> 14``, 2,048 = density 1
``rho`` (levels 1-3)   12-bit unsigned               512 = density 1, so 0 to 7.998
``r_c`` (restricted)   12-bit signed, saturated      512 = density 1, so -4.0 to 3.998
``t``                  21, 21, 25, 29 bits by level  ``16 fn H_l^2 / 64``, see 3
``dx``, ``dd``         18-bit signed, saturated      +-(2^17 - 1)
``R``                  37-bit unsigned               below 2^37 with the saturation above
``q``                  19-bit unsigned               ``isqrt(R)``
``D``                  48-bit signed                 operator before scaling
``N``, ``r``           39-bit signed at level 0      level unit, not clamped
``scale``              16-bit unsigned               phase gain, 1,024 by default
phase                  10-bit unsigned               one wave per 1,024 codes
=====================  ============================  =========================================

3 Scaling
---------

The unit of ``v`` is ``h0^2 / 256``, so the reference curvature ``h_l^2`` is
``H_l = 256 * 4^l`` codes and the constant that the update adds back,
``h_l^2 / 2``, is ``c_l = 128 * 4^l``. The 20-bit range of +-2,048 ``h0^2``
holds a potential whose gradient moves light by a quarter of the grid width over
half of it (``32 h0 * 64 h0``). The largest ``|v|`` of the committed cases is
223,156 codes (letterbox, 16 V-cycles), 43% of the range.

In grid units the equation at a point is
``(H + Sxx)(H + Syy) - (draw / 4)^2 = fn H^2``, with ``fn`` the normalized
density. Solving it for the centre value and taking the convex root gives the
update of section 5 after multiplying by 16, so the radicand holds
``4 dx^2 + dd^2 + 16 fn H_l^2``. The term ``64 t`` equals ``16 fn H_l^2``
because ``t = fn * 2^(14 + 4l)``. At level 0 this is ``(f s) >> 11`` since
``f s = fn * 2^25``. At the coarse levels it is ``rho << (5 + 4l)`` since
``rho = fn * 2^9``. The operator ``D`` equals ``16 H_l^2 = 2^(20 + 4l)`` at
``v = 0``. It is scaled by ``2^-9`` at level 0 and by ``2^-(11 + 4l)`` at the
coarse levels, so ``N`` reads 2,048 at level 0 and 512 at levels 1 to 3 for a
density of 1.

The coarse levels use the step 1/512 because the right-hand side there must
hold the peaks of a real image in 12 bits. With the level-0 step of 1/2048 the
coarse ``rho`` ended at a density of 2.0. The spot case (peak 6.2 times its
mean) then clamped 5,151 coarse points in 16 V-cycles and its residual fell
only 1.4 times. With 1/512 the range reaches 8.0, the spot case peaks at a
coarse ``rho`` of 3,183 and no point clamps. The coarser step is below the
level-0 rounding floor of about 9 codes of 1/2048 (see below). With the
plan's smoothing at level 3, the residual factors of the smooth cases were
within 1% of those measured with the 1/2048 step.

One code of ``v`` at a point changes ``N`` at level 0 by about 32 codes. Because
the update rounds ``v`` to whole codes, a converged field keeps a residual RMS
near ``32 / sqrt(12)``, about 9 codes. This floor appears in the measurements of
section 11.

4 Colour normalization
----------------------

The reflected problem has a solution only when the density averages 1, so each
colour is normalized before its solve. The loader sums the 16,384 samples of the
colour, and the sequencer computes

::

   s = min(2^20 - 1, floor(2^39 / sum))

Because ``sum = 2^14 * mean``, ``f s`` equals ``2^25`` at the mean sample. The
level-0 radicand term and the level-0 right-hand side of the residual are

::

   t   = (f s) >> 11
   rhs = (f s + 2^13) >> 14

The right-hand side rounds and ``t`` does not. For a flat density of level ``f``
the product ``f s`` lies in ``(2^25 - f, 2^25]``, so ``rhs`` is exactly 2,048
and ``t`` is 16,382 to 16,384. The update of section 5 returns 0 for all three
values of ``t`` at ``v = 0``, the residual is 0, and every flat density with a
mean of 32 or more gives ``v = 0`` and a zero phase.

A colour whose sum is 0 is black. It is not solved, ``v`` stays 0, every phase
is 0 and no V-cycle runs. ``s`` saturates for a mean of 32 or less. At 32 it
loses one part in 2^20, which does not change ``rhs``. Below 32 the colour is
not normalized (section 12).

5 Smoother
----------

The update of point ``P`` at level ``l`` uses its four axis neighbours (other
colour) and four diagonal neighbours (same colour):

::

   sEW = vE + vW
   sNS = vN + vS
   dx  = sat(sEW - sNS, 2^17 - 1)
   dd  = sat(vNE + vSW - vNW - vSE, 2^17 - 1)
   R   = 4 dx^2 + dd^2 + 64 t
   q   = isqrt(R)                          floor of the exact root
   v'  = sat20((2 (sEW + sNS) + 8 c_l - q + 4) >>> 3)

``t`` is the level-0 term of section 4, or ``rho << (5 + 4l)`` at levels 1 to
3. ``sat20`` saturates to -2^19 .. 2^19 - 1. Within one half-sweep (one colour of
one level) every read returns the value from before the half-sweep, and points
of the other colour do not change. A half-sweep is therefore one Jacobi step on
one colour, and its result does not depend on lane count, pipeline depth, stalls
or partition skew. A sweep is a red half-sweep followed by a black one.

Level 3, the coarsest level, is over-relaxed. With ``w`` the value that the
update above gives and ``vP`` the point's own value before the half-sweep,
the point takes 27/16 of the step from ``vP`` to ``w``:

::

   v3' = sat20(vP + ((27 (w - vP)) >>> 4))           level 3 only

Because ``16 vP`` is a multiple of 16, this equals
``sat20((27 w - 11 vP) >>> 4)``. On the lowest mode of the 16 x 16 level a
plain sweep leaves 0.9825 of the error and an over-relaxed sweep 0.930, so the
mode decays about four times faster. Levels 0 to 2 write ``w`` unchanged.

6 Operator and residual
-----------------------

The operator uses the same neighbours without saturation:

::

   Sxx  = sEW - 2 vP
   Syy  = sNS - 2 vP
   draw = vNE + vSW - vNW - vSE
   D    = 16 (H_l + Sxx)(H_l + Syy) - draw^2
   N_0  = D >>> 9
   N_l  = D >>> (11 + 4l)                  levels 1 to 3

The residual is ``r = rhs - N_0`` at level 0, with ``rhs`` from section 4, and
``r = rho - N_l`` at levels 1 to 3. It is signed and is not clamped at the
point. It is clamped only when it is restricted.

7 Restriction and FAS right-hand side
-------------------------------------

Restriction from level ``l`` to ``l + 1`` takes the rounded mean of each cell
for ``v``. For the residual it also converts the unit from 1/2048 to 1/512 when
it leaves level 0, and it saturates to the 12 bits that the ``rs_data`` port and
the coarse ``rho`` field carry:

::

   v_c = (v00 + v01 + v10 + v11 + 2) >>> 2
   r_c = clamp12((r00 + r01 + r10 + r11 + 8) >>> 4)     level 0 to 1
   r_c = clamp12((r00 + r01 + r10 + r11 + 2) >>> 2)     levels 1 to 2 and 2 to 3

``clamp12`` saturates to -2,048 .. 2,047. The tiles form the level-0 ``r_c``
and send it already saturated on ``rs_data``. After every ``v_c`` of level
``l + 1`` exists, one pass over that level forms the right-hand side from the
restricted values, before any smoothing there:

::

   rho_c = clamp(r_c + N_(l+1)(v_c), 0, 4095)            levels 1 and 2
   rho_c = clamp(r_c - m + N_3(v_c), 0, 4095)            level 3
   m     = (sum of the 256 r_c of level 3 + 128) >>> 8

At level 3 the rounded mean ``m`` of the restricted residual is removed. The
reflected problem has a solution only for a right-hand side whose mean
matches that of the operator, and with over-relaxation the remainder would
move the constant part of ``v`` by about four times as much per V-cycle
(section 12). The mean is taken from the clamped ``r_c``. It is formed once
per restriction into level 3 and used by the two operator passes that follow.

Each point whose ``rho_c`` the clamp changes increments CLAMP_COUNT, a 16-bit
counter that saturates and is cleared only by reset. A saturation of ``r_c``
is not counted.

8 Prolongation
--------------

The coarse correction of cell ``(I, J)`` is
``e = v_c - ((v00 + v01 + v10 + v11 + 2) >>> 2)``, taken from the current fine
values, which equal those at restriction time. Cell indices reflect at the grid
edge. Fine point ``(i, j)`` lies in cell ``(i >> 1, j >> 1)`` and takes
``di = +1`` for odd ``i`` and -1 for even ``i`` (``dj`` likewise):

::

   ef  = (9 e(I, J) + 3 e(I+di, J) + 3 e(I, J+dj) + e(I+di, J+dj) + 8) >>> 4
   v_f = sat20(v_f + ef)

9 V-cycle and settings
----------------------

A colour is solved as: load (``v = 0``, ``rho = f``), sum, ``s``, NVC V-cycles,
emit. One V-cycle runs the steps below in order.

::

   L0 NU1 sweeps, restrict 0 to 1, FAS pass at 1
   L1 NU1 sweeps, restrict 1 to 2, FAS pass at 2
   L2 NU1 sweeps, restrict 2 to 3, FAS pass at 3
   L3 NU3 sweeps
   prolong 3 to 2, L2 NU2 sweeps
   prolong 2 to 1, L1 NU2 sweeps
   prolong 1 to 0, L0 NU2 sweeps

The settings come from the configuration ring with the following defaults.

========  =======  ============  ==================================
Setting   Default  Range         Meaning
========  =======  ============  ==================================
NVC       16       1 to 16       V-cycles per colour, 0 reads as 16
NU1       1        0 to 15       pre-smoothing sweeps, levels 0-2
NU2       1        0 to 15       post-smoothing sweeps, levels 0-2
NU3       5        0 to 15       sweeps at level 3, over-relaxed
scale     1,024    0 to 65,535   phase gain
offset    0        0 to 1,023    phase offset, added modulo 1,024
========  =======  ============  ==================================

10 Phase
--------

After the last V-cycle each point is emitted as

::

   p = (((v * scale) >>> 12) + offset) mod 1024

which is the potential with the paraxial reference removed, scaled, moved by
the modulator's calibration offset and wrapped. With the default scale one
wave is 4,096 codes of ``v`` (16 ``h0^2``). The offset is added after the
wrap of the scaled potential, so with PHASE_OFFSET at 0, whatever bits [15:10]
of REG3 hold, every phase is that of the first release, and any offset moves every phase of a plane by the same code
count, unsolved planes included.

11 Measured convergence
-----------------------

The figures below come from the model with the default settings, run as
``python3 model/cps_model.py --case NAME`` on the committed cases in
``tests/cases``. The residual RMS is taken over the level-0 residual of all
16,384 points, in codes of 1/2048. It is a model figure only and is not visible
at the ports. The factor is the start RMS over the RMS after 16 V-cycles, and
``model/test_model.py`` asserts a bound just under it for every case.

=============  =====  =====  ======  =======  ========  ======  ======  ======================
Case           Mean   Peak   Start   After 1  After 16  Factor  Clamps  ``v`` after 16
=============  =====  =====  ======  =======  ========  ======  ======  ======================
flat           3000   3000   0.0     0.0      0.0       n/a     0       0
dark           304    476    426.6   116.1    10.3      41.61   0       -22,444 to 18,642
ramp           2048   3072   595.8   667.6    11.8      50.34   0       -160,064 to 190,289
spot           577    3600   1781.1  1307.0   11.8      150.39  0       -214,773 to 196,736
hot            213    4000   1511.7  1117.1   657.3     2.30    192     -59,421 to 27,904
seam           2042   3488   145.2   47.4     9.7       14.95   0       -11,084 to 13,688
asymmetric     2050   3413   329.8   303.9    10.6      31.02   0       -98,753 to 118,970
random         2045   4095   1181.4  188.6    160.7     7.35    0       -3,501 to 16,314
zero           0      0      n/a     n/a      n/a       n/a     0       0
=============  =====  =====  ======  =======  ========  ======  ======  ======================

No case diverges. Every smooth case (dark, ramp, spot, seam, asymmetric) ends
near the rounding floor. Only the hot case reaches a clamp. Its peak of 18.8
times the mean exceeds the coarse range (section 12). The largest restricted
residual of the other cases is 1,537 (spot), inside the 12-bit range.

The lowest-mode remainder is measured on the ramp against a reference of 48
V-cycles with NU3 = 15, which agrees with 40 V-cycles to within 141 codes once
the mean is removed. The reference field has an RMS of 122,771 codes. The
table below gives the part of the lowest mode ``cos(pi (C + 0.5) / 128)`` that
is still missing after NVC V-cycles, and the RMS of the whole error with the
mean removed. Each row is the run
``python3 model/cps_model.py --case ramp --nvc NVC --nu3 NU3 --mode``. Each
level-3 sweep adds two SMOOTH commands of 311 cycles to a V-cycle
(:doc:`coarse`, section 9).

===  ===  ==============  ===============
NVC  NU3  Lowest mode     Error RMS
===  ===  ==============  ===============
16   4    0.019           2,357 codes
16   5    0.006           694 codes
16   6    0.002           240 codes
16   8    0.000           56 codes
14   5    0.011           1,340 codes
12   5    0.020           2,520 codes
===  ===  ==============  ===============

Without over-relaxation and mean removal, 16 V-cycles with NU3 = 4 left 0.263
of the mode, and NU3 = 15 left 0.011 with a frame of about 2.17 ms. The
remedies that were compared are recorded in the run index (run 300).

12 Limits
---------

The following behaviour follows from the arithmetic above and is held by the
model's tests.

The defaults leave 0.6% of the lowest mode of the committed ramp unsolved
after 16 V-cycles, an error RMS of 694 codes (0.6% of the field). Fewer
V-cycles leave more (section 11). The fraction depends on the strength of the
ramp. Steeper ramps leave 0.4% to 0.5%. A weaker ramp from 1,792 to 2,304
leaves 1.0% and one from 1,984 to 2,112 leaves 2.0%, but their error RMS of
312 and 162 codes is close to the floor of 60 to 100 codes at which a solve
moves from one V-cycle to the next.

The discrete operator does not conserve the mass of high-frequency content. A
checkerboard in ``v`` adds ``16 a^2`` to ``(H + Sxx)(H + Syy)`` at every point
and nothing to ``draw``. A rough density therefore has no exact discrete
solution, and ``v`` climbs as a whole while its shape converges. The random case
stalls at a residual RMS of 161 with a mean of -107 and rises by about 440
codes per V-cycle once its shape has settled. A checkerboard density of 0 and
4,095 ends 16 V-cycles with ``v`` from 17,946 to 19,105 and a residual RMS of
498, and rises by about 1,160 codes per V-cycle. Without the mean removal at
level 3 (section 7) the random case rises by about 7,640 codes per V-cycle and
the checkerboard by about 28,200, and the checkerboard ends at 433,997 and
more, near the end of the 20-bit range. The floor in
``N`` has a milder form of the same effect. The ramp, converged with NU3 = 15,
keeps a residual mean of +0.44 codes. The constant part of ``v`` does not
change the light field, but it does set the phase codes.

A dark colour with a mean below 32 saturates ``s`` and is not normalized. A flat
density of 31 gets a right-hand side of 1,984 instead of 2,048, and ``v`` rises
to about 4,900 while the residual RMS grows from 64 to 94. A flat density of 16
drives ``v`` up to 142,922, counts 2,608 clamps and ends with a residual RMS
of 2,534 against 1,024 at the start. The stars case (mean below 32) ends with
a residual RMS of 4,565 against 4,038 at the start, saturates CLAMP_COUNT and
ends with ``v`` from 115,886 to 147,901. Neither result is meaningful, because
neither colour is normalized.

A coarse cell brighter than 8 times the mean clamps ``rho_c``, and a restricted
residual beyond +-4 clamps ``r_c``. The hot case (peak 18.8 times its mean)
counts 192 clamps of ``rho_c`` in 16 V-cycles and its residual falls only 2.30
times.

A mirror of the density in ``C`` or in ``R`` alone swaps red and black, so red
goes second and the result differs by the part that has not converged and by
the constant part, whose drift depends on the order. After four V-cycles the
asymmetric case differs by up to 1,148 codes and the seam case by up to 283.
After 16 V-cycles the difference with its mean removed is at most 105 codes
(asymmetric) and 104 (seam), and the means are 34 and 236 codes. The seam's
constant offset is a uniform phase offset of about 59 codes at the default
scale. Only the 180-degree rotation (both mirrors) keeps every point's colour
and gives the rotated phase exactly.

13 Departures from the plan
---------------------------

The architecture plan differs from this section in the following points.

The plan forms the coarse operator term during the first pre-smoothing
half-sweep of each coarse level. Here it is a separate pass after all ``v_c`` of
the level exist and before smoothing there. The red half-sweep overwrites red
values that the black points' ``N(v_c)`` must still read, so the term cannot be
formed on the fly for both colours.

The plan writes the update with halves (``a1``, ``a2``, ``d/2``). Here the sums
are kept whole, the radicand is multiplied by 16 and one rounding shift by 3
ends the update, so that no bit is lost before the square root.

The plan forms the FAS right-hand side from the mean residual without a limit.
Here the restricted residual and the right-hand side are both saturated to 12
bits, the width of ``rs_data`` and of the coarse store.

The plan states that a flat density leaves ``v = 0`` and a zero phase, and that
a mirrored density gives the mirrored phase. The first holds for every colour
mean of 32 or more. The second holds exactly only for the 180-degree rotation
(section 12).

At level 0 the ``rho`` field holds the raw sample ``f``, and the normalization
``s`` is applied in the lane and in the residual. Only the coarse levels hold a
normalized right-hand side.

The plan smooths level 3 with plain red-black sweeps, four by default. Here
level 3 is over-relaxed by 27/16, the mean of its restricted residual is
removed, and NU3 is 5 by default (sections 5, 7 and 9). With the plan's
smoothing, 26.3% of the lowest mode of the ramp was left after 16 V-cycles.
