=============
Design review
=============

1 Reviews
=========

The architecture plan was reviewed before any design work, by reviewers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it step by step, recomputed its budgets and
reported only faults that they could show. Nine faults were found (R1 to R9),
and revision 2 of the plan and this specification carry their fixes. The
reviewers also checked and found correct the bank mapping for smoothing, load
and read-out, the point-colour phase and halo indexing under all four
mirrorings, the raster order of both streams, the cycle counts of the
throughput table, the 4-cycle halo links, the three I/O budgets and the tile
outline with its pin edges. The split of the IR-drop limit could not be judged
without the chip's bump pitch.

A second review of the refined design showed five more faults (S1 to S5).
The last of them to be fixed, the slow decay of the lowest mode (S1), was
fixed after the RTL freeze by over-relaxing level 3 and removing the mean of
its restricted residual (run 300).

The change that fixes S1 was reviewed before its RTL was written, against the
requirements and the changed specification, by a reviewer with no part in the
change. It was asked to break the storage and indexing of level 3 under the
half-sweep rule, restriction and prolongation there, stalls at a change of
colour, the frame cycles and a reset in mid-V-cycle. It found no fault in the
arithmetic and twelve points in its verification, timing and text (T1 to
T12), listed in section 3. It checked and found sound the old potential in
the tag line for both points of a level-3 word, the widths of the sum and of
the over-relaxed value, the order of the sum and the operator passes, the
corrections of PROLONG 3 to 2, stability for NU3 from 0 to 15, and the
state left after each reset.


2 Faults and fixes
==================

Each fault is listed below with its failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Model tests are in
``model/test_model.py``, bench runs are runs of the top-level testbench, and
runs marked planned have not been made yet.

===  ==============================================  ========  ==============================================  ==========================================
No.  Failing case                                    Severity  Fix, or reason for none                         Covering test or run
===  ==============================================  ========  ==============================================  ==========================================
R1   With u itself stored and reflected evenly at    high      The banks hold v = u - u_ref, v is reflected    Model tests
     the outer edge, a flat density started from               about the half cell and the lane adds c_l. The  test_flat_gives_zero,
     u_ref pulls edge point (0, 64) down by 63 h²              loader sums each colour plane, and the          test_flat_any_level_gives_zero
     in one update. No convex solution has zero                sequencer scales the density by s before the    and test_residual_falls (the dark case
     normal slope on every edge, so the residual               solve. The level-0 right-hand side is rounded,  included). Bench run flat.
     cannot fall.                                              so a flat density gives v = 0 exactly at every
                                                               level from 32 to 4,095.

R2   Halo values go stale after load and             high      Every write to an edge line or the corner       Bench runs seams and workload, bit-exact
     prolongation. In plane 2, V-cycle 1, NW point             point, by a lane, the loader or the             over two planes and several V-cycles. RTL
     (63, 1) reads the SW row 64 of the previous               prolongation unit, is sent on the halo link.    assertion of the 4-cycle halo link in
     plane, post-smoothing reads seam values before            Pending values are committed at the end of      cps_halo_xchg and cps_tile.
     their correction, and the residual pass starts            every pass after the link has drained, and
     before the last pending copy is committed.                prolongation uses committed values only.

R3   Vertex-centred coarsening puts the coarse       high      Coarsening is cell-centred at every level,      Model tests test_mirror_both_is_exact and
     points on odd local lines in SW, NE and SE.               with 2x2 means, bilinear prolongation weights   test_mirror_single_is_close. Bench run
     Level-1 point (32, 0) is SW local (63, 0),                9/16, 3/16, 3/16 and 1/16, and reflection       seams.
     whose full weighting needs NW rows 62 and 63              about the half cell. The FAS term is formed at
     and their right-hand side, which no tile                  the top in an operator pass of its own, and
     holds, so 127 level-1 points cannot be formed.            the corrections of seam cells cross the halo
                                                               links before prolongation.

R4   With deferred write-back, word j of row r is    high      A one-row buffer of old words serves the next   RTL assertions of the 20-cycle bound in
     read at cycle 16r + j and can be written only             row's upper diagonals. The bank written, (k,    cps_tile (every tile lane) and cps_coarse
     from cycle 16r + 32. Read to write-back then              r-1), is idle during row r, so each word is     (the top lane).
     takes 32 cycles (64 with one lane), over the              written as it leaves the pipeline, about 19
     20-cycle limit.                                           cycles after its read.

R5   A core reset alone returns the core             medium    Each reset is synchronized into the other       Bench runs reset_core, reset_ring and
     configuration to its defaults while the ring              domain, and either one returns both ends of     reset_both.
     keeps and reads back the programmed values. A             the crossing to idle. The ring side sends the
     ring reset between request and sample lets the            whole configuration again after a reset, and
     core take a word that is being cleared, or see            the core applies it at a frame boundary. The
     a false toggle.                                           minimum reset lengths cover the synchronizers
                                                               of both domains.

R6   A register behind a clock gate whose enable is  medium    cps_clock_gate passes the clock while its       Four-state reset check ``make
     0 during a synchronous reset is never cleared.            domain's reset is asserted, and the minimum     check-reset-x`` (with its failing case
     Write-queue valid bits, for example, keep                 reset length counts one gated edge.             ``check-reset-x-bad``). Bench run
     their power-up state and write a random word                                                              reset_both. Gate-level bench runs of the
     after reset.                                                                                              tile from random and all-ones starts
                                                                                                               (sign-off gatesim), run 011.

R7   Level-0 restriction sends 4,096 coarse points   medium    Restriction writes whole 8-point level-1        Bench run workload (FIGURE color_cycles
     into two macros without bit masks.                        words, which the top gathers from the tiles'    and vcycle_cycles).
     Point-by-point writes need a                              beats of two cells. ``rs_`` and ``pr_`` stay
     read-modify-write, which doubles the step to              64 bits wide.
     4,096 cycles and a one-lane frame to 1.99 ms.

R8   The 100 x 125 um top area holds 7,352 um² of    medium    The tile is narrowed to about 230 x 92 um, so   Top placement runs 104 and 105: macros
     macros plus their pin channels. That leaves               the top area grows to about 110 x 125 um. The   legal, top area 63.5% full in run 105
     4.8 um for the pins of the level-2 macro and              level-3 macro and part of the logic are placed  (over the planned 55%).
     about 90% density for 17,600 cells, before                in the band above NW and in the strip, the top
     about 3,700 hold buffers on the SRAM inputs.              is sized at about 55% utilization, and no
                                                               macro is rotated.

R9   The 14 um strip under the notch carries at      medium    The strip is widened to about 20 um and kept    Top global route of run 105: no congested
     least 528 wires (hx, hy, ``ld_``, ``po_``,                free of tile placement. ``rs_`` stays 64 bits   gcell in the strip. Run 115 leaves 14
     ``rs_``, ``pr_`` and scan) against 674 tracks             and ``pr_`` carries the 40 bits of two          gcell edges over the adjusted capacity,
     after the global-route reduction, before                  potentials; the halo links carry 29-bit hx and  none short of tracks, and routes them
     relays and repeaters.                                     48-bit hy line messages and a 21-bit corner     with no router violation.
                                                               message.

S1   A weak density ramp solved from v = 0 keeps     high      Level 3 is over-relaxed by 27/16, the mean of   Model test test_ramp_lowest_mode, which
     about a quarter of its lowest-frequency error             its restricted residual is removed, and NU3 is  asserts at most 1% of the mode left on
     after 16 V-cycles. On the 16x16 grid one sweep            5 by default. 0.6% of the mode is left, and     the ramp case (0.6%). Bench run workload
     shrinks that mode only by ((1 + cos(π/16))/2)²            the frame takes 1,872,582 cycles. Two other     (frame cycles). Run 300 compares the
     = 0.981. Four sweeps leave 0.926, a whole                 remedies (a fifth level in registers, levels    remedies.
     V-cycle with the finer levels leaves 0.914,               down to 2 x 2) drifted on rough densities.
     and 0.914^16 = 0.24.

S2   An all-black colour plane sums to zero, so      medium    A plane whose samples sum to zero is not        Model test test_zero_colour. Bench run
     neither the normalizing factor (16,384 / 0)               solved. v stays 0, no V-cycle runs and every    zero_color.
     nor the solution is defined. A divider that               phase is zero.
     saturates gives a drifting checkerboard.

S3   A ring reset that ends after the core reset     high      After either reset ends, the ring side sends    Bench runs reset_ring and reset_both.
     can leave the sequencer waiting for                       the whole configuration. The core discards a
     configuration for good. A ring reset pulse                partial set and applies complete ones at a
     during a transfer, and what the core keeps                frame boundary. A ring reset alone returns the
     after a ring reset alone, were not specified.             ring side to the defaults, which the core
                                                               applies at the next frame boundary.

S4   After a core reset in mid-frame, the density    medium    A core reset discards the frame in progress.    Bench run reset_core.
     source and the block disagree on the frame                The density source must restart at beat 0 of
     position for good, because the stream carries             plane 0 and the phase receiver must clear its
     no frame marker.                                          count, as the specification and the
                                                               integration notes require.

S5   If the top lane passes all eight points of a    medium    The top lane splits each level-1 word into      RTL assertions of the 20-cycle bound in
     level-1 word through its one lane before the              groups of points. It reads the word again for   cps_coarse (the top lane) and cps_tile
     write, read to write-back takes at least 25               each group and merges that group's results      (every tile lane).
     cycles, over the 20-cycle limit.                          into the write.
===  ==============================================  ========  ==============================================  ==========================================


3 Review of the level-3 change
==============================

The points of the review of the S1 fix are listed below with the action
taken and the test or run that covers each.

===  ==============================================  ========  ==============================================  ==========================================
No.  Finding                                         Severity  Action                                          Covering test or run
===  ==============================================  ========  ==============================================  ==========================================
T1   With the change no scenario saturates a         defect    The nvc16 run solves a new corner case (a 32 x  Bench run nvc16: every line and branch
     potential any more: not the lanes, not the                32 block at 4,095 on black) with NU 1/0/15,     covered (950 of 950 branches).
     over-relaxed value and not the prolongations,             which reaches both rails in the lanes of every
     so the bench lost that coverage.                          level, in the over-relaxation and in all three
                                                               prolongations.
T2   No level-3 sum falls on the rounding tie        defect    A unit-level check drives the restriction and   make check-coarse-mean. Copies with the
     (128 mod 256) and none needs the full 20 bits,            merge units with crafted residuals, whose sums  rounding constant at 127 or a 19-bit sum
     so a rounding or width fault would pass.                  include +128, -128, -129, -384 and -524,288.    fail it.
T3   No run checks the new REG1 default 0x0511.      defect    After a last ring reset the bench updates and   Bench run reset_ring. An RTL that kept
                                                               reads REG0 to REG3 and expects the defaults.    0x0411 fails it.
T4   The over-relaxation lies in the write-back      risk      Kept in one cycle, so the read to write-back    Top layout of run 121 and its sign-off:
     cycle, between the lane's output register and             stays at 16 cycles at level 3. The top closes   setup met at SS.
     the merge's word register.                                with it.
T5   The frame limit bounds NU3, which the           text      The interface states that NU3 up to 9 keeps     Bench run workload (1,872,582 cycles at
     interface allowed from 0 to 15.                           the frame within 2 ms at NVC = 16.              NU3 = 5).
T6   The stars case and a flat density of 16 end     risk      Both colours are below the normalizing limit;   Model tests test_stars_is_not_normalized
     with a higher residual than before.                       their figures are stated and pinned.            and test_dark_colour_is_not_normalized.
T7   After 16 V-cycles a single mirror still         text      The constant offset set by the colour order is  Model test test_mirror_single_after_16.
     differs by a constant offset, not only by the             stated, with the centred difference.
     unconverged part.
T8   Figures of the scaling section (largest         text      Updated to the new runs.                        Measured convergence table of the
     potential, spot's coarse peak, factors) were                                                              numerics, from the model.
     stale.
T9   The speed-up of the lowest mode was given as    text      Stated as measured: 0.9825 to 0.930 per         Model test test_ramp_lowest_mode.
     about eight times.                                        sweep, about four times.
T10  When the sum is cleared was ambiguous between   text      Cleared when the restriction pass of a          RTL assertion a_level3_mean in cps_coarse:
     a command and a pass.                                     RESTRICT 2 starts.                              all 256 cells summed before a level-3
                                                                                                               operator result is merged.
T11  Records (the pending list, this review, the     text      Brought to the change.                          This document and the run index.
     run index, the register table) were stale.
T12  The 1% bar holds for ramps about as strong as   risk      Stated: weaker ramps leave up to 2%, at an      Model test test_ramp_lowest_mode on the
     the committed one.                                        error near the V-cycle jitter floor.            committed ramp.
===  ==============================================  ========  ==============================================  ==========================================
