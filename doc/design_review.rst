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


4 Review of the phase-offset change
===================================

Release 1.1 adds PHASE_OFFSET in REG3 (:doc:`interface`, sections 3 to 5, and
:doc:`numerics`, section 10). The changed specification and the RTL patch were
reviewed before the ECO, by a reviewer with no part in the change, who was
asked to break the wider configuration word across the ring-to-core crossing,
resets of either domain in mid-transfer, the reserved bits of REG3, a change of
offset between and within frames, the adder at the slow corner, scan of the 40
new registers and the claim that the default gives the outputs of release 1.0.
The twelve runs of the top-level testbench and a trial run with an offset for
each frame were simulated on the patched RTL in the four-state simulator, and
the adder was timed on the routed release top (flow extraction, SS) and in a
synthesis of the phase unit alone. The last column names the tests that now
cover each finding and states which of them were not written.

The findings are listed below with their resolution and the test that must
cover each.

===  ==============================================  ========  ==============================================  ==========================================
No.  Finding                                         Severity  Resolution                                      Test that must cover it
===  ==============================================  ========  ==============================================  ==========================================
P1   The 43-bit word cannot be captured in part.     risk      None in the RTL. Because the sign-off command   Bench assertion cfg_word_stable: not
     cps_cdc_send loads hold only while req and the            leaves data stability to the testbench, the     written, because the testbench reaches no
     synchronized ack are both low, that is after              stability of the held word is asserted in the   signal inside the design. Formal proof
     the receiving end has seen req low, and raises            bench and proved formally.                      cdc_word: not written, and no formal proof
     req one ring_clk period (5 ns) after the load.                                                            of the crossing exists. ECO timing report
     The receiving end captures on the synchronized                                                            of hold[42:33] to data[42:33] within 1,000
     req two or three clk edges later, and every                                                               ps at SS: not written as a test.
     ring_clk to clk path is bounded to 1,000 ps
     (the worst hold to data path of the release
     top has +500.6 ps). The width plays no part.
     The crossing check passes the ten new bits as
     qualified, but it judges only where the enable
     comes from, not that hold is stable when it is
     sampled.
P2   A reset in mid-transfer cannot mix two          risk      The sender's load of hold is gated by its own   Bench run offset_reset: rst_n pulsed 0 to
     updates. One update loads all ring-side fields            reset. The reset runs cut transfers of another  9 ring_clk cycles after updates that
     at one edge, hold takes all 43 bits at one                scale and of the offset.                        change only the offset (300 and 517 in
     edge and the core captures them at one edge.                                                              turn), and each restarted frame carries
     Either reset returns both ends to idle, clears                                                            the last offset written. Bench run
     the received word and the pending flag and                                                                reset_ring with PHASE_OFFSET 1,023 in its
     sets cfg_dirty, so the whole set is sent                                                                  14 cut transfers: not written. Directed
     again. The sender loads hold only out of                                                                  test check-status-hold: 400 core resets
     reset, because a reset clears its req at once                                                             across a status transfer, every word that
     while the receiving end, reset through its                                                                the ring end captures equals the word sent
     own synchronizer up to three of its clock                                                                 with its request, and hold never changes
     periods later, may still see req high and                                                                 while that end can see req high.
     capture. hold therefore keeps the word sent
     with the request. A set that is applied at
     the edge where the reset arrives is the
     complete earlier set.
P3   What the offset is after each reset is sound    text      The outcome table of :doc:`interface`, section  Bench run offset_reset, all planes black:
     but only implied. After rst_n alone,                      5.3, states the offset for each reset: the      PHASE_OFFSET 517, rst_n pulsed while frame
     phase_offset and the received word read 0, but            restarted frame after rst_n alone carries the   2 streams (restarted frame at 517),
     no phase leaves before cfg_take, and the ring             PHASE_OFFSET written before it, ring_rst_n      ring_rst_n pulsed while frame 3 streams
     sends its unchanged REG3 again, so the                    alone applies 0 at the next frame boundary,     (frame 3 at 517, frame 4 at 0), then both
     restarted frame carries the offset written                and both together give 0.                       resets after a write of 300 (restarted
     before the reset. After ring_rst_n alone the                                                              frame at 0). Every beat is checked against
     frame in progress keeps its offset, and the                                                               the offset of its frame. Black planes are
     next frame takes 0 unless REG3 is written                                                                 not solved, so no reset falls in a solve.
     again before that boundary. After both resets
     the offset is 0. The trial run kept 517 over a
     core reset while frame 2 loaded, and gave 517
     in frame 3 and 0 in frame 4 around a ring
     reset. phase_offset has a reset and
     phase_scale has none, which is harmless
     because neither is read before the first
     cfg_take.
P4   Bits [15:10] of REG3 are stored, shifted and    defect    The extremes run writes REG3 as 0xFC00, so the  Bench run extremes with REG3 = 0xFC00:
     read back and have no effect, because the ring            reserved bits stay at 1 and the offset at 0.    every beat bit-exact, REG3 read back as
     chain takes only bits [9:0] (the trial run                :doc:`interface`, section 4.2, notes that bits  0xFC00. Bench runs offset_512 and
     wrote 0xFC00 + 300 and matched offset 300).               [9:0] of REG3 were reserved in release 1.0 and  offset_ring write bits [15:10] at 1, and
     Bits [9:0] were reserved in release 1.0,                  now move every phase.                           so do offset_reset and the third set of
     however, and the release's extremes run writes                                                            offset_change. The first two sets of
     REG3 as 0xFFFF to show that reserved bits                                                                 offset_change keep bits [15:10] at 0.
     change nothing. On the patched RTL it applies
     an offset of 1,023 and fails at the first beat
     (got f4bf264ad2, expected f4ff364ed3, every
     phase one lower). A host of release 1.0 that
     wrote anything but 0 to REG3 sees the same.
P5   Every phase of a frame carries one offset.      risk      The patch adds an assertion to cps_phase:       Bench run offset_change: offset 512, then
     phase_offset loads only at cfg_take, which                offset is stable while issuing, pot_valid,      1,023 written while plane 0 of frame 0
     needs frame_open at 0 and colour 0. The phase             prod_valid or out_valid is 1 or fill is not 0.  solves, then 517 written while ph_ready
     unit's done pulse comes one cycle after the                                                               holds the last beat of plane 2 of frame 1
     4,096th beat of plane 2 is taken, so at the                                                               low (black frame 2 at 517), every beat
     take the FIFO and the scale stages are empty,                                                             checked against the offset of its frame.
     every credit is back, and ph_data holds only                                                              RTL assertion offset_steady (offset
     the last beat, which has left. Back-pressure                                                              unchanged while pot_valid or prod_valid is
     on the last beat delays the boundary, not the                                                             1) in every run. The seam_nvc1 frame at
     offset. In the trial run a set written while                                                              offsets 300, 1,023 and 517: not written.
     ph_ready held the last two beats of frame 0                                                               The copy that loads phase_offset in every
     applied from frame 1, and a copy of the RTL                                                               cycle fails offset_change at frame 0, beat
     that loads phase_offset in every cycle failed                                                             0, and fails offset_steady in
     at frame 0, beat 0. No assertion guards this,                                                             offset_reset.
     and the fix of P6 rests on it.
P6   The adder lies on the internal path from        defect    RTL change in the patch: the offset becomes a   The sign-off command's slack check of the
     read_ptr through the FIFO read mux to ph_data,            third term of the wrap sum in the scale stage,  ECO top at SS and FF, both modes: met,
     which has +158.6 ps at SS in the routed                   wrapped = prod_low + {prod_high, 8'd0} +        setup +20.5 ps, hold +12.5 ps (run 128;
     release top. Synthesized alone with the same              {offset, 12'd0}, and ph_data loads              clean run 129). Its equivalence check of
     script, the patch puts about 460 ps of ripple             fifo[read_ptr] as in release 1.0. The ports     the ECO netlist against the patched
     adder after the read mux (read_ptr to ph_data             see the same, because the offset changes only   netlist: passed (runs 128, 129).
     568 ps before, 794 ps after, ideal clocks), so            while the FIFO and the scale stages are empty
     the ECO would miss by about 70 to 300 ps. The             (P5). Synthesized alone, it added 49 ps to the
     release netlist also merges the load enable               path from prod to fifo, which has +87.8 ps in
     from ph_ready into the last gate of the read              the routed top, left the ph_data paths as they
     mux, so the patch rebuilds the path from the              were and passed the trial run. A stage of its
     ph_ready port (+59.1 ps). The path from                   own would add a cycle to the 9 and 4,105
     ph_data to its port (+87.8 ps) is not touched.            cycles of :doc:`interface`, section 3, and an
                                                               adder behind ph_data would load the 550 ps
                                                               output budget.
P7   Adding each new flop to the nearest chain can   risk      The ECO adds cfg_offset and hold[42:33] to      Chain trace of the ECO netlist (make
     put hold[42:33], which runs on ring_clk but is            chain 4, and data[42:33] and phase_offset to    check-eco-scan-shift): 21 chains shift,
     placed beside its loads in the core area, on              chains 0 to 3, each between two flops of a      2,884, 2,890, 2,877, 2,877 and 220 flops;
     one of chains 0 to 3. No chain has a lockup               chain of its own clock and never as a new last  fails on its bad input. Shift-mode hold
     latch, the shift constraints bound ring_clk to            flop. Chain 4 then holds 220 flops and chains   at FF in the sign-off command's slack
     clk paths only by a 1,000 ps maximum and waive            0 to 3 hold 11,528 together, and the            check: met (runs 128, 129).
     their hold, and the scan shift check runs both            integration notes (section 8.1) and the
     clocks on the same edges. Such a link would               verification plan (section 11) take the new
     pass every check and can fail on a tester                 lengths.
     whose two shift clocks come from separate
     channels. A splice at a chain end could also
     leave a synchronizer's first stage as the last
     flop.
P8   The model and the RTL agree. phase_of adds the  defect    The vector generator gets scenarios with an     Bench runs offset_1, offset_512 and
     offset after the floor shift and keeps 10                 offset (night_nvc1 at 1,023, for the wrap at    offset_1023 on the offset scenarios: every
     bits, and the RTL adds two 10-bit values into             both scale limits, and zero_mid_nvc1 at 300,    beat bit-exact. A run named offset_vectors
     a 10-bit field. phase_of matched the formula              for the unsolved plane), and the bench adds     was not written. Model tests
     of :doc:`numerics`, section 10, for all 1,024             the offset of the frame to the expected phases  test_phase_offset and
     offsets at scales 0, 1, 1,024, 46,341 and                 of black and flat planes.                       test_unsolved_plane_takes_offset.
     65,535 on potentials 0, -1, 4,095, 4,096,
     -4,097 and both rails, and an unsolved plane
     gives PHASE_OFFSET in both. No vector scenario
     has an offset, however, and the bench expects
     0 for every black and flat plane, so no run
     can check an offset or its wrap.
P9   With PHASE_OFFSET at 0 the patched RTL gives    text      :doc:`numerics`, section 10, states that with   The twelve release runs, with the extremes
     the outputs of release 1.0, with the same                 PHASE_OFFSET at 0, whatever the reserved bits   change of P4, bit-exact on the patched
     latency and cycle counts. Eleven of the twelve            hold, every output is that of release 1.0.      RTL. The same runs on the ECO netlist: not
     release runs passed bit-exactly on it (seed               With the fix of P6 the ph_data register and     written. make check-reset-x on the patched
     1), extremes failed as in P4, and the                     its input cone stay those of release 1.0.       RTL.
     four-state reset check passed. ph_data has no
     reset in either release and is unknown until
     the first beat. The only four-state difference
     is that an unknown bit of a FIFO word makes
     its whole 10-bit phase unknown, which the
     bench already rejects on a valid beat. The
     claim holds for bits [9:0] at 0, whatever bits
     [15:10] hold, not only for the reset value.
P10  The pending bit covers a write of REG3 alone    text      Section 4.4 says that an offset applies from    Bench run offset_change reads REG4 every
     like any update. A trial sweep read REG4 0 to             the first frame that starts after its set is    64 ring_clk periods after the write of
     39 ring_clk cycles after each of 160 writes               complete, and how the host finds that frame.    1,023 and checks that pending first reads
     during a solve, with ring_clk jitter, and                 Pending and the frame count come from one       0 at frame count 1, so that the offset
     every read showed pending. But the new                    snapshot, so if the first read after the write  first applies to frame 2 as planned. A
     sentence of :doc:`interface`, section 4.4,                shows pending 1 and a later read pending 0,     read of REG4 in every frame: not written.
     says that an offset written during a frame                both with frame count F, the set first applies
     applies from the next frame, while a set whose            to frame F + 1 after the last core reset.
     update comes less than 2 ring_clk plus 5 clk
     periods before that frame's first density beat
     can apply one frame later. The streams carry
     no frame marker, so the host learns which
     frame first carries an offset only from REG4.
P11  Records still show REG3 as reserved or the old  text      Brought to release 1.1 with the tests above.    This document and the run index.
     chain lengths: the run table of the
     verification plan (the extremes run writes the
     reserved bits as 1), the description of the
     vector files, which names the fourth word REG3
     without its field, and the chain lengths of
     the integration notes.
===  ==============================================  ========  ==============================================  ==========================================


5 Review of the power recovery
==============================

The plan of release 1.2 (:doc:`power`, section 3) was reviewed against the
requirements, the power analysis and the plan by a reviewer with no part in
the change, after a first global route of the gated tile. It was asked to
break the enable timing at SS, the read data of a gated SRAM, the gates around
reset and in scan, the ring crossing, hold at FF on the gated trees, the
lane's stall at a colour change and a gate left open. It found the seven
points below. It checked and found sound the bank ce paths into the SRAM
gates (110 to 198 ps at SS), the pr_ beats against the prolongation gate (the
first beat comes two cycles after the gate opens), the done pulses of the
loader, phase unit and coarse levels, the lanes' tails against the 20-cycle
lane path, the ring crossing (both ends inside u_ring, which no gate covers)
and hold at FF on the tile's gated trees (+9.9 ps at global route).

===  ==============================================  ========  ==============================================  ==========================================
No.  Failing case                                    Severity  Fix, or reason for none                         Covering test or run
===  ==============================================  ========  ==============================================  ==========================================
G1   The tile's rst_n port reaches the enables of    high      The logic behind the tile's input port          Stage reports of run 019: global route
     the unit gates (cps_clock_gate opens in reset)            registers takes its reset through one           +0.9 ps at SS with the register, -34.0 ps
     and of the inferred gates (a synchronous reset            register. The port registers keep the port's    without. The twelve bench runs with the
     loads the register), 600 ps after the mean                reset, so that the clear command sent in the    reset tests (a reset alone, in
     register arrival, while the gates' clocks lead            first cycle after the top's reset still lands   mid-traffic, an access in the first cycle
     the registers' by 120 to 262 ps. At global                (a trial that moved every reset lost it and     after it). The four-state reset check of
     route u_prolong_gate misses by 34.0 ps, which             hung every run). Budget version 2 stays.        the routed top's netlist.
     no repair can close, and 118 enables fail.
G2   The gated tree is deeper (mean insertion 285.6  medium    Measured at every stage against release 1.1     Stage reports and the sign-off command's
     to 359.5 ps), so more of each clock path is               and closed by the flow's repairs. The tile's    slack check of both levels (runs 019
     unshared and takes the 5% derate. Paths inside            repair after routing also repairs setup.        and 130).
     units lose up to 21.6 ps against release 1.1
     (u_restrict.sum_v at global route).
G3   No test sees a gate left open: readers take     medium    The gating check holds each gate's edges to     make check-gating (every gate within its
     rdata only after an access, so a bank gate                the busy count of the unit or SRAM behind it,   bound) and make check-gating-each (eleven
     stuck open changes nothing, and the power                 and every kind of RTL gate is forced open once  gates forced open in turn, each fails),
     goals cannot see 2.4 mW of one bank. The                  and must fail. The bounds of the unit gates     check-gating-bad in CI.
     unit's busy fraction of release 1.1 is a loose            come from the busy counts of the gated RTL.
     bound for a gate (u_restrict busy 12.5%,
     restricting 4.4%).
G4   With the SRAM gates the models' unknown read    low       A bench run with every SRAM clocked in every    make check-sram-open (passes) and
     data after a cycle without an access never                cycle, as before the gates.                     check-sram-open-bad (a bank wrapper whose
     fire, so a reader that samples late would                                                                 readers see data a cycle late fails).
     pass.
G5   The halo relay's gate is open through load,     low       None. It costs about 0.09 mW.                   make check-gating: u_halo_gate within a
     commit, divide and emit, when no message                                                                  bound of twice the relay's busy count.
     flows.
G6   The expected savings were overstated: SRAM      low       :doc:`power`, section 3, gives the corrected    Sign-off power of both levels (run 130)
     gating alone brings a tile to 37.1 mW, not 36,            figures and the share that each measure must    and the table of power by part.
     and the whole design to 201.1 mW; the other               deliver.
     gates must save 1.1 mW a tile and 16.1 mW in
     all.
G7   The plan quoted the pr_ input budget as 0.6 ns  text      Corrected. The conclusion holds: 359.5 +        None needed.
     in place of budget version 2's 670 ps.                    670 ps passes the gate's required time before
                                                               any logic.
===  ==============================================  ========  ==============================================  ==========================================

6 Findings on release 1.2
=========================

Release 1.2 left the weaknesses below in its records. Their causes were taken
from the reports of its layouts (runs 020, 131 and 206): the sign-off
command's timing and clock reports, the flow's stage reports and logs, and
timing sessions on copies of the sign-off databases, which gave sign-off's
figures exactly (top setup +17.825 ps, hold +24.383 ps). Those whose cause lies
in the flow are fixed in release 1.3, and the rest are listed with their
cause.

===  ==============================================  ==============================================  ==========================================
No.  Finding and cause                               Fix, or reason for none                         Covering test or run
===  ==============================================  ==============================================  ==========================================
H1   The top's sign-off skew rose to 79.3 ps. Only   Not fixed. The gates of spread registers        Sign-off clock check of runs 131 and 132.
     the 16 bits of u_coarse.u_merge.clamp_count,    would be split by placed cluster before the
     behind clockgate$_509, lie more than 20 ps      tree (:doc:`floorplan`, section 8.9), with a
     from the mean (+38 to +60 ps). The gate's root  clock check after routing. Release 1.3's top
     net to one of its BUFx12f (56 um) was routed    reads 44.4 ps on a new placement.
     north and back, about 215 um through the
     congested area between them: its wire went
     from 6.8 to 52.2 ps and the next buffer saw a
     169 ps edge. It was 24.0 ps at the tree stage
     and 79.4 ps before the ECO stage, which added
     no delay buffer. Without those 16 bits the
     skew is 37.4 ps.
H2   Hold buffers were about a tenth of the cells.   Not fixed. Stitching each chain by clock gate    Classes counted on the final netlists of
     In the tile 3,479 of 4,348 pad scan hops (QN    first and by place inside a gate would save     runs 020 and 131. Release 1.3 has
     to SI), 704 input port paths, 117 functional    about 3,200 in the tile and 3,050 in the top.   4,657 and 5,876 (runs 021 and 132).
     paths and 38 SRAM pins. In the top 3,433 pad    Timing the top's hold against the tile's real
     scan hops, 1,074 tile outputs into top          fast view would save about 1,050. Both change
     registers, 558 functional paths and 226 SRAM    the chains or the budget and need the scan
     pins. The chains are stitched by place before   and flat checks again.
     the tree exists, so half the hops between two
     gates' subtrees need a buffer, for the 5%
     derate on 65 to 123 ps of unshared clock path.
     The top pads tile outputs against the budget
     view, whose outputs change at the split.
H3   Thin margins: flat setup +4.3 ps, the rs\_      Fixed. The top's ECO stage sizes up the         Flat timing and the tile's sign-off slack
     inputs 4.3 ps inside their budget, tile hold    drivers of tile inputs slower than 80 ps and    check (runs 207 and 021).
     at FF +8.2 ps. The rs_ready input of u_tile_sw  keeps 30 ps on tile input paths as on output
     came through a 42 ps wire with a 162 ps edge.   ports. The tile's routed repair reads the
     The tile's routed repair timed its ports from   constraints again on the extracted wires and
     the reference register that the tree stage      pads hold to 13 ps before routing its own
     chose on estimated wires, and routing its own   cells.
     cells took up to 2 ps of the hold it padded.
H4   The router's timer read the top's worst setup   Fixed. Both read the constraints after the      Stage reports of run 132.
     path 9.5 ps worse than sign-off (ph_ready to    parasitics.
     u_phase.fill[2]). The stage report and the
     ECO stage read the constraints before the
     parasitics, so the reference register of the
     port delays was chosen on pin loads alone and
     came 10 ps late. Derates, drivers, port delays
     and the data path agree within 1.3 ps.
H5   Tile mutant survivor 103 adds bank-0 reads in   The gating check bounds each SRAM's ce cycles   make check-gating and
     every read-out cycle, which no check saw.       on the workload by the model's access count.    check-gating-ce-bad (fails on the
                                                                                                     mutant's bank-0 rows).
H6   Top mutant survivor 111 holds                   None needed. It cannot change an output of      make check-mutant-idle-step (the proof
     'pass_running && steps_left == 4'd0' at 1 in    cps_top: a lockstep proof of the sequencer      passes) and check-mutant-idle-step-bad
     idle_step, with no answer.                      and the patched copy shows every output equal   (three bad inputs fail it), in make
                                                     under the sequencer's commands and a window     signoff (:doc:`verification`).
                                                     count of 0 before the first commit.
===  ==============================================  ==============================================  ==========================================


7 Faults found on release 1.3
=============================

Simulation of release 1.3 at the ports of cps_top and cps_tile showed the five
faults below. None corrupted a phase. Each is mended in the RTL, and each has
a directed test of its own that fails on the RTL of release 1.3 and passes on
the RTL and on the routed netlists (:doc:`verification`, sections 14 to 16).

===  ==============================================  ==============================================  ==========================================
No.  Finding and cause                               Fix                                             Covering test or run
===  ==============================================  ==============================================  ==========================================
J1   Configuration pending read 0 while a set        The ring side keeps the bit until the second    make check-ring-pending and its -bad,
     waited in the core, in reads 8 to 9 ring_clk    status word after the transfer has returned     -late, -late-bad and -netlist targets.
     periods after the write. The bit was the OR of  to idle, which was loaded after the core took
     the ring-side request, the transfer in flight   the set (:doc:`top`, section 4.2).
     and a status word that could predate the set.
J2   Every read's update sent the set again and      An update sends the set only where a field      make check-ring-reread and its -bad and
     raised pending until the next boundary, so the  changes. The host's rule of :doc:`interface`,   -netlist targets, sets written during a
     host's rule named wrong frames.                 section 4.4, also covers a set written while a  frame and at a boundary.
                                                     frame runs.
J3   The first status read after a ring reset        The status crossing follows the core reset      make check-ring-reset-status and its
     showed frame count 0 and CLAMP_COUNT 0,         alone (:doc:`interface`, section 5.1).          -bad and -netlist targets.
     because the ring reset cleared the status
     crossing's ring end.
J4   During a core reset the status source loaded    The source loads hold only out of reset (row    make check-status-hold and its -bad and
     hold in every cycle, while the ring end, reset  P2).                                            -netlist targets, 400 core resets across
     up to 15 ns later, could still capture it.                                                      a transfer.
J5   cps_tile lost a pr\_ beat taken while it was    The pr\_ port register runs on the free clock,  make check-tile-early-beat and its -bad
     idle, at or before the edge that took PROLONG,  and a beat that it holds opens the gate for     and -netlist targets, first beat at E0 -
     because the port register sat behind the        the next edge (:doc:`tile`, section 14).        3, E0 and E1, one and two lanes.
     prolongation gate, which was shut.
===  ==============================================  ==============================================  ==========================================


8 Test gaps found after release 1.3.1
=====================================

A one-line fault of the RTL passed every test of continuous integration. It
is not a fault of the RTL, which is unchanged; the missing test is added.

===  ==============================================  ==============================================  ==========================================
No.  Finding and cause                               Fix                                             Covering test or run
===  ==============================================  ==============================================  ==========================================
K1   A reset value of REG1 declared as bits 15 to 1  None in the RTL. A bench of its own runs        make check-ring-defaults and its -bad and
     passed every test. The chain still read 0511,   frames on the defaults after both resets and    -netlist targets (:doc:`verification`,
     but the ring-side NU1 to NU3 that a reset       after a ring reset alone, compares every phase  section 14.6).
     loads came from the wrong bits. Every bench     beat with the reference model's, and reads
     wrote a set before its first frame, so no       twice after each frame.
     frame ran on the defaults.
===  ==============================================  ==============================================  ==========================================
