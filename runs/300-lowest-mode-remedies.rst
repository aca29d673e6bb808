===============================================
Run 300: remedies for the lowest-mode remainder
===============================================

After 16 V-cycles the solver left 26.3% of the lowest mode of the ramp case, a
broad displacement that came out at three quarters of its size. Level 3
(16 x 16) is the coarsest level, and plain red-black sweeps remove its lowest
modes only slowly: 15 sweeps there left 1.1% but put the frame at about
2.17 ms. The bar for a remedy is at most 1% of the mode left after 16
V-cycles against a converged reference (48 V-cycles with NU3 = 15), a frame
within 2,000,000 cycles, the top lane's read to write-back within 20 cycles,
and the tiles and the outline unchanged.

Each remedy was written as a variant of the model's V-cycle and run on every
committed density case. The variants that were not taken are not kept in the
model. The table below compares them on the ramp (lowest mode, residual RMS
after 16 V-cycles) and on the two rough densities, whose potentials climb as a
whole because they have no exact discrete solution (numerics, section 12).
The checkerboard is the one of the model's tests (0 and 4,095).

==========================================  ===========  ===========  ======================  ======================
Remedy                                      Lowest mode  Ramp RMS 16  Checkerboard ``v``      Random ``v``
==========================================  ===========  ===========  ======================  ======================
none (NU3 = 4)                              0.263        223.6        104,374 to 110,044      21,969 to 37,838
A: level 3 over-relaxed by 27/16, NU3 = 5   0.0055       11.7         433,997 to 459,762      113,481 to 134,969
A with the level-3 residual mean removed    0.006        11.8         17,946 to 19,105        -3,501 to 16,314
B: level 4 (8 x 8) in registers, NU3 = 4    0.0076       12.5         418,854 to 432,140      106,207 to 126,986
B with the level-4 residual mean removed    0.0076       12.3         324,978 to 334,942      80,875 to 101,447
C: levels 4 to 6 (down to 2 x 2), mean      0.051        258.4        saturated (524,205)     saturated (523,417)
removed at 2 x 2
C to 4 x 4 only, mean removed there         0.0003       10.6         saturated (524,205)     393,684 to 415,466
==========================================  ===========  ===========  ======================  ======================

Over-relaxation alone (A) meets the bar on the ramp, but the constant part of
every rough density climbs about four times faster, and the checkerboard ends
at 88% of the 20-bit range after 16 V-cycles. The factor was taken from the
ramp: 7/4 left 0.3% with NU3 = 5 but clamped one coarse right-hand side of the
ramp, 27/16 clamped none, and 13/8 needed NU3 = 6 for 0.4%.

The deeper hierarchies (B and C) remove the mode as well, but they hand the
constant of the Neumann problem to ever coarser levels, where nothing holds
it. At 2 x 2 the constant drifts even on the ramp (its residual stalls at
258), and the mean removal does not stop the rough cases from saturating.
They also need a new storage level, new restriction and prolongation commands
and window geometry at the top.

Remedy A with the mean removal is taken. Removing the mean of the restricted
residual at level 3 makes the coarsest problem solvable, so the constant no
longer drifts there, and the checkerboard ends far lower than without any
remedy. It changes two modules of cps_coarse (an accumulator in the
restriction unit and the write-back arithmetic) and keeps the pass structure.

1 Effect on every case
======================

The model's figures with the remedy are listed below against those of the
plan's smoothing (numerics, section 11). Every residual factor rises, the
hot case counts 192 coarse clamps instead of 190, and no other case clamps.

==========  ==============  ==============  ===================
Case        Factor before   Factor after    Clamps after
==========  ==============  ==============  ===================
dark        23.96           41.61           0
ramp        2.67            50.34           0
spot        8.07            150.39          0
hot         2.29            2.30            192
seam        9.02            14.95           0
asymmetric  3.18            31.02           0
random      7.32            7.35            0
==========  ==============  ==============  ===================

A single mirror of the density changes the sweep order and the result by its
unconverged part. After four V-cycles that part is larger than before
(asymmetric 1,148 codes instead of 704, seam 283 instead of 66), because the
broad modes are moving faster at that point. After 16 V-cycles the asymmetric
case differs by 101 codes. The 180-degree rotation stays exact.

2 Frame time
============

Each level-3 sweep is two SMOOTH commands of 311 cycles, so NU3 = 5 adds
about 622 cycles to each V-cycle and about 30,000 to the frame, an estimate of
1,872,000 cycles against the limit of 2,000,000. The measured figure is
recorded with the top's sign-off.

3 Not covered
=============

The variants B and C were judged on the model alone. Their cycle counts were
not estimated in detail, because their drift on rough densities decided
against them first.
