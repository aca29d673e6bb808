============
Verification
============

The top-level testbench ``tb/cps_top_tb.sv`` drives cps_top at its ports and
checks every phase beat exactly against the reference model. It is written from
this specification, not from the RTL, and it reaches no signal inside the
design. The design stands once, as ``dut``, with no parameter override. The
tiles are tested where they stand, through the top. The latency bounds of the
lanes and the halo links are checked by concurrent assertions in the RTL, which
are named in :doc:`tile` and :doc:`coarse`.


1 Testbench
===========

1.1 Structure
-------------

The bench is one module. Its parts are listed below.

==============  ===============================================================
Part            Function
==============  ===============================================================
Clocks          clk from ``+period_ns`` (default 1.0 ns), ring_clk at 5 ns,
                started 1.7 ns later and asynchronous to clk
Density source  sends the planned frames on den\_ in raster order, holds an
                offered beat until den_ready, and inserts random gaps or a gap
                in every third cycle where a run asks for them
Phase receiver  accepts ph\_ beats, applies random back-pressure or toggles
                ph_ready in every cycle where a run asks for it, and compares
                every beat with the expected one
Ring driver     shifts words on the ring, pulses ring_upd, reads ring_dout
Reset driver    pulses rst_n, ring_rst_n or both at the minimum length
Watchdog        ends a run that exceeds its cycle limit or takes no beat for
                400,000 cycles (700,000 in the nvc16 run)
==============  ===============================================================

Each run builds a plan of frames. For every colour plane the plan names the
density image that the source sends and the phase image that the receiver
expects. Images come from the stream vectors in ``tb/vectors`` (read with
``$readmemh``, paths relative to the project root), from a black plane (all
samples and phases zero) or from a flat plane made by the bench. A colour plane
of one scenario can be placed in any plane of a planned frame, because each
plane is solved from v = 0 and its result depends only on its own density and
the configuration.

Random choices come from a generator of the bench's own, seeded with
``+seed``, so that a run repeats exactly in every simulator. The run is chosen
with ``+test=NAME``.

1.2 Checks made in every run
----------------------------

The following checks are made in every run.

* Every phase beat equals the expected beat. A mismatch is reported with its
  frame, plane, beat, row, columns and the four phases.
* A phase beat that is offered while ph_ready is low stays offered, with the
  same data, until it is taken.
* No phase beat arrives beyond the planned frames.
* den_ready and ph_valid are low from six clk cycles after rst_n falls until it
  rises, and den_ready is low at the first clk edge after it rises.
* den_ready and ph_valid are never unknown once the first core reset has
  acted, and ph_data is never unknown on a valid beat.

A run passes when all its frames have been received and no check has failed.
It then prints ``BENCH PASS`` as its last line. Otherwise it prints the first
error, ``BENCH FAIL`` and one ``$error``. The first 20 errors are printed in
full, and a run stops after 21.

Both resets are low from time zero in every run. In gate-level runs the
design, its memories and the bench's own uninitialised variables start at
random values or all ones, so the bench judges no output until the core reset
has acted, which it takes to be the sixth clk edge with rst_n low (the grace of
section 1.3). Before that the receiver holds ph_ready low and compares nothing.
The variables that the checks depend on are given their values in their
declarations.

1.3 Integration rule in the bench
---------------------------------

The bench acts as a source and receiver that share the core reset. While rst_n
is low the receiver holds ph_ready low and clears its count, and the source
returns to beat 0 of plane 0 of the frame in progress. From the sixth clk edge
of the reset the source offers that beat again, so that the beat is offered in
reset and in the first cycle after reset, and is taken only when den_ready
rises. The six cycles allow for the reset synchronizer and the port register.


2 Runs
======

The runs are listed below. Each run ends with BENCH PASS or BENCH FAIL. Every
run except reset_both starts by releasing ring_rst_n, writing its
configuration on the ring and then releasing rst_n. The reset_both run releases
both resets at their minimum length, with the ring first. The scenario names
refer to ``tb/vectors``, and a plane written 0 is black.

==========  ====================================  ====================================  ================================  ==============
Run         Drives                                Checks                                Rule covered                      Review item
==========  ====================================  ====================================  ================================  ==============
workload    frame of seam_nvc1 (3 real planes,    every beat; status after the first    throughput goal; configuration    R2, R7
            NVC = 1), no gaps, no back-pressure;  frame (frame count 1, busy, nothing   applied at a frame boundary
            NVC = 2 written on the ring while     pending); the NVC = 2 frame matches;
            plane 0 solves; then seam plane of    color_cycles and vcycle_cycles no
            seam_nvc2, 0, 0                       higher than in section 4
flat        flat planes of 2,048, 512 and 64,     every phase is zero; clamp count 0    flat density gives zero phase     R1
            NVC = 1
seams       asym_nvc2 planes 0 and 2              every beat, bit-exact over two        halo commit and seam cells        R2, R3
            (asymmetric, seam) as planes 0        V-cycles
            and 1, NVC = 2, plane 2 black
zero_color  zero_mid_nvc1 (seam, 0,               every beat; clamp count 0; frame      a zero-sum plane is not solved    
            asymmetric), NVC = 1                  count 1, not busy
stalls      asymmetric plane of seam_nvc1, 0,     every beat                            back-pressure loses and reorders  
            random plane; 30% gaps on den_valid,                                        nothing
            ph_ready low 25% of cycles in
            bursts of up to 200
ring        seam and asymmetric planes at         chain shifts 16-bit words unchanged;  ring registers and status;        R5
            NVC = 1, then the seam plane at       REG0 to REG3 read back; status busy,  write during a solve
            NVC = 2                               pending and frame count; a pattern
                                                  set and then NVC = 2 are written
                                                  during a solve and only the last
                                                  applies, at the next frame
reset_core  seam plane, 0, 0 at NVC = 1; rst_n    no transfer in reset; den_ready low   core reset alone; access in the   R5
            pulsed while loading, solving and     in the first cycle after; the         first cycle after
            emitting, at random points            restarted frame is exact
reset_ring  seam plane, 0, 0 twice; ring_rst_n    ring_dout reads 0 after the reset;    ring reset alone; reset in every  R5
            pulsed while loading and emitting,    the frame in progress is exact; the   cycle of a transfer; register
            and 14 times while solving, 0 to 13   next frame runs with the last         defaults
            ring_clk cycles after an update       complete set; REG0 to REG3 read
            that carries another scale; a last    back, and after the last reset read
            ring reset after the second frame     as their defaults 0x0010, 0x0511,
                                                  0x0400 and 0x0000
reset_both  both resets from time zero, released  no phase beat while no density is     both resets, both release         R5, R6
            at their minimum length (ring         sent; the black frame after each      orders, random start
            first); random ring inputs; both      reset, then the seam plane, are
            resets again (ring released first);   exact
            a black frame and the seam plane;
            both resets again while solving
            (core released first); again a
            black frame and the seam plane
sweeps      dark plane of sweeps_nvc1, 0, 0       every beat                            NU1, NU2, NU3 and scale taken
            with NU 0/2/1 and scale 46,341                                              from the ring, NU1 = 0
extremes    night_nvc1 (letterbox, stars, hot)    every beat; clamp count 6,241, frame  clamped coarse right-hand sides   R5
            at NVC = 1, NU 15/0/15, scale         count 1, not busy; REG0 to REG3 read  at both limits, saturated
            65,535, reserved bits written as 1;   back as written                       residuals, s at its limit,
            rst_n pulsed 0 to 9 ring_clk cycles                                         sweep counts and scale at their
            after an update; a gap in every                                             ends, core reset during a
            third cycle, ph_ready toggling                                              transfer
nvc16       corner_nvc16 (corner, 0, 0), NVC      every beat; clamp count 65,535        NVC 0 runs 16 V-cycles, NU2 = 0
            field 0, NU 1/0/15                    (saturated), frame count 1, not       with more than one V-cycle,
                                                  busy                                  potentials saturated at both
                                                                                        rails in the lanes of every
                                                                                        level, the over-relaxation and
                                                                                        the three prolongations,
                                                                                        CLAMP_COUNT saturates
==========  ====================================  ====================================  ================================  ==============

Release 1.1 adds the offset_reset run below and extends offset_change, which
now also reads REG4 after its write of 1,023 and writes a third set while the
last beat of its second frame is held back. The two runs are listed in the
same form.

=============  ====================================  ====================================  ================================  ==============
Run            Drives                                Checks                                Rule covered                      Review item
=============  ====================================  ====================================  ================================  ==============
offset_change  offset512_nvc1 at offset 512;         every beat against the offset of its  an offset applies from the next   P5, P10
               offset1023_nvc1 at 1,023, written     frame; REG4 read every 64 ring_clk    frame boundary, and REG4 shows
               while plane 0 solves; a black frame   periods after the write, pending      which frame first carries it
               at 517, written while ph_ready holds  first 0 at frame count 1; the last
               the last beat of frame 1 low          beat of frame 1 not taken before
                                                     the third set is complete
offset_reset   five black frames at offset 517,      every beat against the offset of its  offset after rst_n alone,         P2, P3, P4
               bits [15:10] of REG3 at 1; rst_n      frame: frame 2 at the last offset     ring_rst_n alone and both
               pulsed in frame 2, 0 to 9 ring_clk    written, frame 3 at 517, frame 4 at
               cycles after updates of offset 300    0 before and after both resets
               and 517 in turn; ring_rst_n pulsed
               in frame 3; 300 written in frame 4,
               then both resets with no write after
=============  ====================================  ====================================  ================================  ==============

The remaining offset tests are offset_1, offset_512 and offset_1023, each one
frame of its offset scenario (offset1_nvc1, offset512_nvc1 with bits [15:10]
of REG3 written as 1 and 10% gaps and stalls, offset1023_nvc1) checked beat
by beat against the patched model, and offset_ring, which writes REG3 with
walking ones, walking zeros, random words and all ones, reads every word
back, and checks the reset values and a black frame at phase 0 after a ring
reset.

The sign-off command allows twelve runs, so in the patched bench a run may
name several tests, separated by commas (``+test=flat,offset_ring``). The
release's test runs first, at offset 0, exactly as in release 1.0. Between
two tests the bench holds both resets with its source off, and starts its
frame plan, stream positions, back-pressure settings and watchdog again; the
next test's power-up then programs the ring from its reset values. The six
offset tests share six of the twelve runs:

==================================  ==========================
Run of the patched bench            Cycles (both tests)
==================================  ==========================
test=flat,offset_ring               193,427
test=zero_color,offset_change       253,667
test=reset_core,offset_512 seed=3   207,291
test=reset_ring,offset_1023 seed=4  190,405
test=reset_both,offset_1 seed=5     182,601
test=sweeps,offset_reset            237,493
==================================  ==========================

The cycle counts are the clk cycles that the sign-off command's bench check
logged for these runs (Verilator, commit of this change). The check of the
patched bench on bad RTL (``make check-eco-bench-bad``) runs three of these
shared runs, and each fails in its offset test.

The workload run places one real plane and two black planes in its NVC = 2
frame to keep the run short. The extremes and nvc16 runs compare the clamp
count of the whole scenario, because each of them runs its scenario as one
frame after the last core reset. In the extremes run every core reset comes
before the frame has finished loading, so the frame restarts and the count
starts from 0. In the nvc16 run the black planes skip the solve, so the
figure comes from plane 0 alone.

The ring and reset runs rely on the following behaviour of the ring
(:doc:`interface`). The chain is a plain shift register of six 16-bit words,
and ring_dout shows REG5. An update copies REG0 to REG3 into the ring-side
configuration, sends the whole set to the core and loads REG4 and REG5 from the
core's status. A status read is therefore an update followed by one rotation
of the chain, which leaves the chain unchanged, and the configuration it sends
again is the one already there. The pending bit of that read shows only sets
written before it.

A set reaches the core a few ring_clk cycles after an update and is applied
while plane 0 has taken no density beat. Because the ring sends its defaults
(NVC = 16) after a ring reset, the reset_both run follows each reset with a
black frame, which needs no V-cycle, and writes NVC = 1 for the frame after it.
The reset_ring run writes NVC = 1 again in the first ring_clk cycle after each
ring reset, with three leading pad words so that shifts dropped while the ring
leaves reset change nothing. A scale of 1,536 in the interrupted transfers
shows up in the phases if any of them is applied. After its second frame the
run gives a last ring reset, waits 4 ring_clk cycles and reads the chain with
an update first. REG0 to REG3 must then hold the defaults of :doc:`interface`,
section 4.2. The update also sends the defaults to the core, but no frame
follows.


3 Resets
========

Both resets are asserted at time zero, and every later pulse is asserted at a
random point within a clk cycle. The bench counts clock edges while a reset is
low, so that ring_clk jitter can only make a pulse longer. The lengths used are
given below, and the reset from time zero is counted in the same way.

===========  =========================================  ==============================
Reset        Held low for                               Released
===========  =========================================  ==============================
rst_n        3 ring_clk edges, then 8 clk edges         at a random point in a clk
                                                        cycle
ring_rst_n   3 ring_clk edges, then 3 clk edges, then   early in the high half of
             the next ring_clk rising edge              ring_clk, so that the bench's
                                                        next access meets the first
                                                        rising edge after release
===========  =========================================  ==============================

In the reset runs each half period of ring_clk is varied by up to 0.2 ns, with
a mean period of 5 ns.


4 Figures
=========

The workload run prints the figures below. Times are counted in clk cycles
between the handshakes named.

=====================  =======================================================
Figure                 Definition
=====================  =======================================================
color_cycles           last phase beat minus first density beat of plane 0,
                       NVC = 1
vcycle_cycles          the same span at NVC = 2 minus color_cycles
workload_start_ns      time of the first density beat of the NVC = 1 frame
workload_end_ns        time of the last phase beat of the NVC = 1 frame
cycles                 clk cycles of the whole run (every run prints it)
=====================  =======================================================

The frame goal is 3 x (color_cycles + 15 x vcycle_cycles) <= 2,000,000 cycles.
The bench prints the sum but does not assert it. It does hold the two spans to
the figures measured on this RTL, and the workload run fails if color_cycles
exceeds 46,739 or vcycle_cycles exceeds 38,497. Every phase can still be exact
when a stream inside the design is held back too often, and this limit shows
such a loss of throughput. A change that makes the design faster passes, and
the limits are then lowered to the new figures. The window from
workload_start_ns to workload_end_ns is a full frame of real densities without
stalls, and it gives the activity for power.


5 Running the bench
===================

``tb/bench.f`` lists the models, the RTL and the bench in compile order. The
runs start in the project root. With Verilator 5 the bench is built once and
each run is started with its plusargs::

   verilator --binary --timing -Wno-fatal --top-module cps_top_tb -f tb/bench.f -o cps_top_tb
   obj_dir/cps_top_tb +test=workload +seed=1 +period_ns=1

The same file list runs in the four-state simulator, whose command is given in
``tools/README.rst``. All runs together must stay under 40 seconds in
Verilator. The build takes about 17 seconds on four threads.


6 Four-state reset check
========================

``tb/reset_x_tb.sv`` is a bench of its own that checks design review item R6
in the four-state simulator, where every register starts unknown. It drives
clk at 1.0 ns and ring_clk at 5 ns, holds every input at a known value
(den_valid 0, ph_ready 1, ring_en and ring_upd 0, scan_en 0), and holds both
resets low from time 0 for their minimum lengths, counted in clock edges as
in section 3. From the first edge of each clock after both resets have risen,
and for 100 cycles of each clock, den_ready, ph_valid, ring_dout and all 21
bits of scan_out must not be unknown. The check fails if ring_dout is already
known before the first clock edge, because the registers would then not have
started unknown.

``make check-reset-x`` runs it with ``tb/reset_x.f``. ``make
check-reset-x-bad`` copies the RTL, applies
``tests/cases/reset_x_bad_loader.patch``, which removes the reset of the
loader's ready register, and expects the check to fail. It fails from the
third clk cycle after the release, with den_ready unknown.

The check sees only the ports. A gated register that is not cleared but never
reaches a control output is left to the gate-level runs from random start
states.


7 Coverage
==========

The coverage check of the sign-off command counts the lines and branches of
the RTL reached by all runs together, with every instance of a module counted
once. The bar is 90% of each. The figures without and with the extremes and
nvc16 runs, on the same RTL, are given below.

========  ======================  ==================
Runs      Lines                   Branches
========  ======================  ==================
10 runs   2,241 of 2,268 (98.8%)  859 of 873 (98.4%)
12 runs   2,260 of 2,268 (99.6%)  869 of 873 (99.5%)
========  ======================  ==================

The new runs reach the clamp counter, the limits of the restricted residual,
the saturated normalizing factor of a dim plane, the NVC field of 0, the last
step of a V-cycle with NU2 = 0 followed by another V-cycle, the saturation of
CLAMP_COUNT, and the positive saturation of the potentials in the lanes and in
both prolongation units.

With the over-relaxation at level 3 no scenario saturated a potential any
more, and the nvc16 run now solves the corner scenario instead of the stars
and letterbox planes. The figures of the RTL of this revision with each nvc16
scenario are given below.

==============  ======================  ==================
nvc16 scenario  Lines                   Branches
==============  ======================  ==================
stars_nvc16     2,354 of 2,366 (99.5%)  944 of 950 (99.4%)
corner_nvc16    2,366 of 2,366 (100%)   950 of 950 (100%)
==============  ======================  ==================

The six branches that the stars scenario did not reach are the saturation at
both rails in cps_lane, in cps_coarse_prolong and in the over-relaxation of
cps_coarse_merge. The corner scenario reaches all six. The two branches that
no run reaches are listed below. Both are excluded in the sign-off
configuration, because no input reaches them.

==================================  ==========================================
Branch                              Reason
==================================  ==========================================
cps_coarse_ctrl, default of the     The sequencer issues only the defined
command case                        coarse commands, so no input reaches it.
cps_prolong, default of the state   The state register holds one of seven
case                                codes, and no input leads to the eighth.
==================================  ==========================================


8 Mutants
=========

The mutant check of the sign-off command draws 30 mutants over all modules and
20 more in control logic. The top's configuration draws them over the whole
design, and the tile's configuration draws them in u_tile_nw alone and checks
them with the same bench.

8.1 Top configuration
---------------------

Survivors of the ten original runs were answered as follows. The mutant that sets the lower clamp value of the coarse right-hand
side to 16 (cps_coarse_merge, ``fas_rho = 12'd0``) survived because no case had
a coarse right-hand side below 0. The letterbox and stars cases have thousands,
and the extremes and nvc16 runs now catch it. The other survivors cannot change
any output, for the reasons in the table below, and stay listed.

===================  ==========================================  ==========================================
Module               Change                                      Reason it cannot change an output
===================  ==========================================  ==========================================
cps_restrict         bit 1 of r2_dd_hh held at 0 (u_tile_sw)     r2_dd_hh is the square of d_high, and bit
                                                                 1 of a square is always 0. The proof does
                                                                 not finish through the multiplier.
cps_halo_buffer      clear of hx_committed at reset and by       Every load writes all 64 entries of
                     CLEAR removed (u_tile_nw)                   hx_committed with 0, by the direct message
                                                                 of each row's group-15 beat, and no pass
                                                                 reads the lines before the load ends.
cps_halo_buffer      clear of hx_committed by CLEAR removed      As above.
                     (u_tile_se)
cps_prolong          ``seam_corner_count == 2`` held at 1 in     In u_tile_sw the second corner beat from
                     the row-63 condition (u_tile_sw)            u_tile_ne arrives one or two cycles before
                                                                 the last hx and hy corrections, in every
                                                                 pass of every run. The tiles prolong in
                                                                 lockstep and the scatter serves them in a
                                                                 fixed order, whatever the data, so no input
                                                                 reverses this order.
cps_coarse_correct   ``coarse_unit < units`` held at 1           While the unit is busy and tick[9:2] is not
                                                                 0, coarse_unit runs from 0 to units - 1.
cps_window           bit 12 of same_prev held at 1 (u_tile_nw)   A word of the previous column group is
                                                                 read only for its upper point (bits 63:44),
                                                                 so bit 12 is never used.
cps_row_buffer       bit 34 of read_data held at 1 (u_tile_nw)   The buffer feeds only window slot 0, the
                                                                 row above, whose potentials alone are used.
                                                                 Bit 34 is a density bit.
cps_clock_gate       SE held at 0 (u_tile_ne)                    It shows only while scan_en is 1, and
                                                                 functional mode holds scan_en at 0.
cps_clock_gate       ``~rst_n`` inverted in the hx_pending gate  The pending lines are written only under
                     (u_tile_ne)                                 the gate's own enable and have no reset, so
                                                                 extra or missing gated edges change nothing.
cps_coarse_ctrl      ``!pass_start`` held at 1 in pass_running   It acts only in the cycle that starts a
                                                                 pass, whose pass_start resets every
                                                                 register that a running pass drives. At
                                                                 the top no group or step is left when a
                                                                 pass ends, and the window count is 0
                                                                 until the first pass after a reset, so
                                                                 that cycle gains only a read of word 0 of
                                                                 both level-1 macros after each core
                                                                 reset. Its data comes back in a cycle
                                                                 where no unit has a read pending. Without
                                                                 the mutant the macro model makes that
                                                                 data unknown, so no user can depend on it.
===================  ==========================================  ==========================================

The sequencer with the pass_running mutant is not equivalent to the RTL on its
own. From reset, the first pass raises read_enable in its first cycle, and
advance too where the count input is above 0. Outside the cycles with
window_clear high the two are equal, which ``make check-mutant-pass-running``
proves from reset for all inputs. The proof compares every output through a
harness (``tests/cases/coarse_ctrl_outside_clear.sv``) that holds read_enable,
read_address, advance, the three issue outputs and the group-end bit of
point_tag low while window_clear is high. ``make check-mutant-pass-running-bad``
shows the proof failing where pass_running also holds in the waits for the tile
streams and in FINISH, or where the next pass of a command starts without
pass_start.

No bench run can catch this mutant, because the outputs of cps_top do not
change and the bench reaches no signal inside the design. The twelve runs were
repeated on the mutant with a monitor bound to the sequencer, outside the
bench. Every run passed, and the 1,995 cycles that start a pass carried 14
reads, one after each core reset, and no step or advance. A proof that holds
only the reads low, for the commands that the V-cycle sequencer issues and a
window count of 0 before the first pass, was left undecided after 513 s.

Top survivor 111 holds ``pass_running && steps_left == 4'd0`` at 1 in idle_step
of the sequencer (u_coarse.u_ctrl). idle_step moves the window on by one pair
where no group steps, which is over row -1, over the pairs that fill the line
buffer before the centre is valid, and over the even rows of a residual pass.
It waits while the centre is at a point that a group must step, in the cycle
after an own-read, after the last step of the pass, and until a pair is staged
or the stream has ended. The mutant lets it act outside a running pass and
during the steps of a group as well. Neither happens in cps_top. A group
starts only at its first pair with the centre at an active point, and its
steps stay in that row, so the centre is active in every step. Outside a
running pass, steps_done stays high from the end of one pass to the start of
the next. Before the first pass after a reset the window holds no pair and the
stream has not ended.

The sequencer with this mutant is not equivalent to the RTL on its own. With a
window count above 0 before the first pass after a reset, it raises advance in
IDLE. The window is reset with the sequencer and its count rises only by a
commit, which needs a running pass, so the mutant is equivalent in cps_top and
no test can kill it. ``make check-mutant-idle-step`` proves this. It runs the
sequencer of ``rtl/`` and the patched copy in lockstep on the same inputs, each
in the harness ``tests/cases/coarse_ctrl_count_bound.sv``, and asserts that
every output is equal in every cycle after the reset cycle
(``tests/cases/coarse_ctrl_idle_step_proof.sv``). Equal outputs and equal
state are not inductive alone, because the mutant differs in states that no run
reaches. The proof therefore adds lemmas on the RTL for the command in each
state, the window position against the pairs inserted, the groups launched
against the group at the centre, and the rho fetch of each residual span. All
are proved together by k-induction at depth 3 in SymbiYosys with Yices, in 40
to 58 s. Without the lemmas the induction fails at the output comparison. An
unbounded search without them (PDR) had not ended after 20 minutes, and the
equivalence check left the proof undecided.

The proof limits the start and the inputs as listed below. Every other input
of the sequencer is free in every cycle, and rst_n is free after the first.

=====================================  ==============================================
Assumption                             Reason
=====================================  ==============================================
rst_n low in the first cycle           The coarse levels are cleared by the core
                                       reset (:doc:`interface`, section 5.1), and
                                       no output is judged before it.
Both designs power up alike            capture and rho_words have no reset. A
                                       mutant is compared with the RTL from the
                                       same state.
SMOOTH at level 1, 2 or 3, RESTRICT    cps_coarse takes commands only from the
or PROLONG at level 1 or 2, GATHER,    V-cycle sequencer (:doc:`top`, section 1.2),
SCATTER or an unused code at any       which issues no other level. :doc:`coarse`,
level                                  section 2 accepts the same levels.
Window count 0 from reset until the    cps_coarse_window clears count on the
first push_commit, and free after it   sequencer's reset and changes it only by
                                       push_commit and by a pop, which needs a
                                       count above 0.
=====================================  ==============================================

``make check-mutant-idle-step-bad`` runs the same proof on the three bad inputs
listed below, in about 25 s, and each fails it as intended.

====================================  ===================================  ==========================================
Bad input                             Change                               Result
====================================  ===================================  ==========================================
``coarse_ctrl_idle_step_bad_staged``  the mutant's idle_step without its   advance differs in the cycle after reset
                                      wait for a staged pair
``coarse_ctrl_idle_step_bad_window``  the mutant, with the harness count   advance differs in the cycle after reset
                                      free from reset
``coarse_ctrl_idle_step_bad_center``  the RTL's idle_step without its      the base case passes and the induction
                                      wait at an active centre             fails at the output comparison, because
                                                                           the difference needs the centre at an
                                                                           active point
====================================  ===================================  ==========================================

The mutant is therefore equivalent in cps_top, and on its own only while the
window count stays 0 from reset to the first commit. The proof covers the
commands of the V-cycle sequencer. It says nothing of a SMOOTH at level 0 or a
RESTRICT or PROLONG at level 0 or 3, which cps_coarse never receives. At some
of these the groups of a row do not add up to its pairs, and the lemmas fail. The third bad input shows no
trace, because a bounded search reached only 16 cycles in 15 minutes, short of
the first active point of a pass.

The scores of the check are given below. The first row is the last run before
the extremes and nvc16 runs were added, and the second is the run with them.

========================  ==================  ==================  ==========================
Runs                      All modules         Control logic       Proved equivalent
========================  ==================  ==================  ==========================
10 runs                   28 of 30 (93.3%)    16 of 20 (80%)      4, replaced by new draws
12 runs                   26 of 30 (86.7%)    15 of 20 (75%)      none, the prover did not run
========================  ==================  ==================  ==========================

Both pass the bars of 85% and 70%. The second figure is lower because the
prover of the check could not model the design. The e_slot arrays of
cps_prolong, which have a clock gate for each slot, stay memory cells after
mapping, so no survivor was tried for equivalence. The cps_window and
cps_clock_gate mutants in the table were proved equivalent in the first run and
count as survivors in the second. The cps_row_buffer and SE mutants are new
draws, because the tile RTL changed between the runs.

8.2 Tile configuration
----------------------

The tile's configuration (``designs/cps_tile.json``) ran the first ten runs.
Its check caught 25 of 30 mutants over all modules and 17 of 20 in control
logic, one short of the bar of 26. Two survivors were answered with better
tests, as follows.

* Bit 1 of ``x - (previous_root << 4)`` held at 0 in root stage 2 of lane 1
  (cps_lane) changes the root only where that stage takes digit 3 with bit 1
  of x set. No case of the first ten runs gets there, and the extremes run
  fails from the first phase beat of plane 1. The configuration now has the
  same twelve runs as the top's.
* ``port_valid`` held at 1 in the pr_ready term (cps_prolong) drops pr_ready
  once a single entry is queued instead of two. Every phase stays exact, but
  the scatter waits more often, and the workload run measured color_cycles =
  46,142 and vcycle_cycles = 37,900. The run now fails above the figures of
  section 4.

The other survivors cannot change an output of the top, for the reasons in the
table below. All are in u_tile_nw.

===================  ==========================================  ==========================================
Module               Change                                      Reason it cannot change an output
===================  ==========================================  ==========================================
cps_prolong          write_data[46] inverted in corner_out_data  The bit reaches the corner message only in
                     while no corner message is sent             cycles where its valid is low, and
                                                                 u_tile_se takes corner data only with
                                                                 valid.
cps_tile             load_valid held at 0 in send_hx             The hx load messages write zeros into the
                                                                 neighbour's committed lines, which the
                                                                 CLEAR before every load has already
                                                                 zeroed. The sequencer issues no load
                                                                 without that CLEAR.
cps_halo_buffer      ``hy_zero && hy_pair == 4'(index / 4)``     As above, for the hy load messages.
                     held at 0
cps_tile             bank write condition held at 1 in the ce    It adds reads of bank 1 of colour 0 only
                     of bank 1 of colour 0                       in cycles whose read data nothing uses.
                                                                 The macro model makes that data unknown,
                                                                 so no user can depend on it.
cps_tile_ctrl        ``cmd_op == OP_PROLONG`` inverted in        The prolongation unit then starts on
                     prolong_start                               every other command and is already
                                                                 waiting in MEAN for pr\_ beats when
                                                                 PROLONG comes, so its pass is unchanged.
                                                                 It also sets corner_potential_seen from
                                                                 the diagonal tile's smoothing messages,
                                                                 which removes the wait for the corrected
                                                                 corner point. That wait matters only when
                                                                 one tile's pr\_ stream runs behind its
                                                                 neighbours. The bench runs the tiles in
                                                                 lockstep and the scatter serves them in
                                                                 turn, so no input at the top makes it
                                                                 matter.
cps_tile_ctrl        bit 0 of the reset value of row inverted    The controller is IDLE after reset, which
                                                                 clears row in the next cycle, and row is
                                                                 used only outside IDLE.
===================  ==========================================  ==========================================

The scores of the tile's check before and after the change are given below.

==============================  ==================  ==================  ==========================
Runs                            All modules         Control logic       Proved equivalent
==============================  ==================  ==================  ==========================
10 runs                         25 of 30 (83.3%)    17 of 20 (85%)      1, replaced by a new draw
12 runs, throughput limit       27 of 30 (90%)      17 of 20 (85%)      1, replaced by a new draw
==============================  ==================  ==================  ==========================

Both checks drew the same mutants, and the second passes the bars of 85% and
70%. The three survivors in control logic are the hy load zero, prolong_start
and the reset value of row.


9 What is not checked
=====================

The following are not checked by the bench. The clamp count is compared only
where a run sends a whole scenario as one frame after a core reset, because
the vectors give one figure per frame and not per plane. The latency bounds of
the lanes and the halo links are left to the assertions in the RTL. Scan is not driven, and
scan_en is held at 0. The phases of a flat plane at a level that is not a power
of two are not zero (:doc:`numerics`), so the flat run uses levels at which
they are.


10 Results
==========

10.1 RTL runs
-------------

The twelve runs were made in Verilator 5.046 on the RTL of this revision from
five start states of every register, memory and uninitialised bench variable:
zeros, all ones, and random with ``+verilator+seed+`` 1, 2 and 3
(``+verilator+rand+reset+`` 0, 1 and 2, with ``--x-initial unique``). All 60
runs passed bit-exactly. The cycle counts do not depend on the start state.
The times below are the CPU times of the all-ones runs, taken on a shared
host while other jobs ran.

==========  ============  ================  ======
Run         Cycles        Verilator time    Result
==========  ============  ================  ======
workload    242,100       2.1 s             pass
flat        140,731       1.2 s             pass
seams       178,866       1.5 s             pass
zero_color  102,216       0.9 s             pass
stalls      174,894       1.5 s             pass
ring        203,926       1.9 s             pass
reset_core  118,687       1.0 s             pass
reset_ring  126,685       1.1 s             pass
reset_both  118,881       1.0 s             pass
sweeps      60,843        0.5 s             pass
extremes    472,748       4.0 s             pass
nvc16       620,921       5.3 s             pass
==========  ============  ================  ======

The twelve runs take 2,561,498 cycles and 22.1 seconds together for one start
state, and the bench check of the sign-off command measured 22.0 seconds. The
workload run measured color_cycles = 46,739 and vcycle_cycles = 38,497, which
gives a frame of 1,872,582 cycles. The same twelve runs also pass in the
four-state simulator with seed 1. The stalls run takes 174,771 cycles there,
because its random draws differ between the two simulators.

10.2 Reset at time zero
-----------------------

The reset_both run used to drive both resets high at time zero and send random
ring inputs before its first reset, while the receiver already took phase
beats. From an all-ones start the core offered ph_valid with data at once, and
the run failed on the first beat, before any reset had reached the design::

   ERROR at cycle 1 (1500): phase mismatch frame 0 colour 0 beat 0 (row 0, columns 0..3): got ffffffffff expected 0000000000

Both resets are now low from time zero in every run, and reset_both releases
them at their minimum length before its random ring inputs. The receiver and
the unknown-value checks wait until rst_n has been low for six clk edges. The
results of reset_both before and after the change are given below. From all
ones the other eleven runs passed before the change as well.

====================  ===============================  ========
Start state           Before                           After
====================  ===============================  ========
zeros                 pass                             pass
all ones              fail at frame 0, beat 0          pass
random, seeds 1 to 3  pass                             pass
====================  ===============================  ========

10.3 Assertions from a random start
-----------------------------------

The response_one_hot assertion of cps_phase can still fire at the second clk
edge from a random start (sweeps with ``+verilator+seed+21`` or 34). Its guard
takes one low cycle of core_rst_n as a reset, but a reset synchronizer that
starts at 0 in its last stage and 1 in its first gives exactly such a cycle
before the bench's reset has passed through. The tiles, one reset register
further on, have not been reset by then, and their po_valid bits are still
random. A guard that waits for core_rst_n to be low on two consecutive edges
passes both seeds. The guards in cps_tile, cps_halo_xchg and cps_coarse follow
the same pattern.

10.4 Gate-level runs
--------------------

The gate-level check of the tile's sign-off ran the first ten runs with
u_tile_nw replaced by the synthesized and by the final netlist, from all ones
and from three random start states. It was made on the netlists rebuilt after
the last change to cps_prolong, and every run passed. The items are listed
below.

===========  ========  ==========================================  ======
Netlist      Runs      Start states                                Result
===========  ========  ==========================================  ======
synthesized  10        all ones, random seeds 1 to 3               pass
final        10        all ones, random seeds 1 to 3               pass
===========  ========  ==========================================  ======

An earlier check on the netlists from before that change failed in every run
from seed 2, and on the final netlist also from seed 1, each time by the
response_one_hot assertion at the second clk edge (section 10.3). The all-ones
and seed 3 runs passed on both netlists there as well. The assertion guard has
not been changed, so another start state can still make it fire.

The tile's configuration now has all twelve runs (section 8.2). The gate-level
check has not been repeated with the extremes and nvc16 runs.


11 Scan shift check
===================

``tb/scan_shift_tb.sv`` and ``tb/scan_shift_top_tb.sv`` shift patterns
through every scan chain of the routed netlists in the four-state simulator,
with the platform's cell models and no timing. The first takes the routed
tile alone, with its 4 chains. The second takes the routed top with the
routed tile netlist in its four instances, 21 chains in all (scan inputs 0 to
3 for the top's core chains, 4 for its ring chain, and 5 to 20 for the tiles,
four a tile). Both clocks run at 100 MHz on the same edges, as in shift mode,
and scan_en is held at 1 after a functional reset. The platform models only
its RVT cells, so the LVT and SLVT models are the RVT files with the cells
renamed.

Each chain is first flushed with zeros, and then gets a walking one, a run of
zeros whose length depends on the chain, and alternating bits. The check
fails on any unknown or wrong bit at a scan output, and when the length that a
chain shows differs from the length that the stitch step reported
(``scan_chains.txt`` of each level). The shared part is
``tb/scan_shift_check.svh``.

``make check-scan-shift`` runs both. ``make check-scan-shift-bad`` runs the
tile's check on a copy of the netlist with scan_in[0] and scan_in[1] swapped,
which have chains of equal length, and expects it to fail. It fails at the
ninth pattern bit of both chains. The results on the layouts of runs 018 and
122 are given below.

=========  ======  =============================================  ======
Level      Chains  Lengths                                        Result
=========  ======  =============================================  ======
cps_tile   4       2,962, 2,962, 2,962, 2,960                     pass
cps_top    21      4 x 2,877 and 200, then the tile's 4 per tile  pass
ECO top    21      2,884, 2,890, 2,877, 2,877 and 220, then the   pass
                   tile's 4 per tile (run 129)
=========  ======  =============================================  ======

``make check-eco-scan-shift`` runs the top's check on the ECO netlist with
the chains traced through it (``eco/scan_chains.py``), and ``make
check-eco-scan-shift-bad`` expects it to fail on a bad input; both passed in
run 129 (21 chains, 9,078 shift edges; the bad input fails on chain 4).

The check proves the connection of each chain and its inversion parity. It
does not time the shift path (the shift mode's timing does that), and it does
not test capture.


12 Level-3 mean check
=====================

``tb/coarse_mean_tb.sv`` is a bench of its own for cps_coarse_restrict and
cps_coarse_merge, connected through level3_mean as in cps_coarse. No run of
the top-level bench gives a level-3 sum of 128 modulo 256 or comes near the
limits of the 20-bit sum, so the rounding of the mean and the width of the sum
are checked here against :doc:`numerics`, sections 5 and 7.

Each case restricts 256 cells into level 3, one cell in two steps as in the
residual pass, with each cell's residual given through the operator inputs.
level3_mean must equal floor((sum + 128) / 256) of the clamped ``r_c``, and
the written words must hold the same ``r_c``. The cases are listed below. In
the first four, pairs of opposite codes up to 2,047 move the running sum and
the target sum sits in one cell. In the two limit cases every cell's residual
lies beyond the 12-bit range.

==========  ==========  =====
Case        Sum         m
==========  ==========  =====
sum +128    128         1
sum -128    -128        0
sum -384    -384        -1
sum -129    -129        -1
all -2,048  -524,288    -2,048
all +2,047  524,032     2,047
random      37,741      147
==========  ==========  =====

After each case, 30 FAS results are merged and compared with
clamp(r_c - m + N, 0, 4095) at level 3 and clamp(r_c + N, 0, 4095) above it.
They include sums of -1, 0, 1, 4,094, 4,095 and 4,096 before the clamp at
level 3 and above it, and N at both ends of its 34 bits. A restriction into
level 2 must leave m unchanged. The over-relaxed SMOOTH result must equal
sat20(vP + ((27 (u - vP)) >>> 4)) for ten extreme pairs, for the last step
inside each rail and the first beyond it, for 1,000 random pairs and for
1,000 steps of up to 40 codes either way. At levels 1 and 2, 100 results must
be written as the lane gave them. clamp_count must equal the number of clamped
FAS results. The check prints COARSE-MEAN PASS or COARSE-MEAN FAIL.

``make check-coarse-mean`` runs it in the four-state simulator with
``tb/coarse_mean.f``. ``make check-coarse-mean-bad`` runs it on two patched
copies of the RTL and expects both to fail.
``tests/cases/coarse_mean_bad_rounding.patch`` rounds the mean with 127, and
``tests/cases/coarse_mean_bad_width.patch`` makes the sum one bit narrower.
The results are given below.

===============  ======  ==================================================
RTL              Result  First error
===============  ======  ==================================================
as built         pass    none (206 over-relaxed results saturate up and 210
                         down, and 108 FAS results clamp)
rounding 127     fail    sum +128 gives m = 0, and sums -128 and -384 fail
                         too
sum of 19 bits   fail    all -2,048 gives m = 0, and all +2,047 gives -1
===============  ======  ==================================================

The check drives the two modules alone, so the timing of start and of the
level-3 flag in cps_coarse is left to the top-level runs.


13 Clock gating checks
======================

13.1 Gating check
-----------------

A gate left open changes no function, so the bench cannot see it. The gating
check runs the workload (``+test=workload``) with a monitor bound into the
bench and into every instance of cps_clock_gate (``tb/busy_monitor.sv``,
generated by ``scripts/busy_monitor.py`` from the synthesized netlists of both
levels). Within the workload window it counts the rising edges of every gated
clock and, for every unit and SRAM, the cycles in which one of its registers
loads a new value or its ce is high (:doc:`power`, section 2). Each gate may
have at most ratio x busy + slack edges, by its row in
``tests/cases/gating_bounds.tsv``. An SRAM's gate opens with every access,
including one too many, so the ce cycles of every SRAM are also held to the
accesses that the reference model makes on the same frame, by the bounds in
``tests/cases/sram_bounds.tsv`` (:doc:`power`, section 2.7). The check fails
on a gate or an SRAM over its bound, a gate or an SRAM without a row, a row
without a gate or SRAM, or a log without a window or a bench pass. ``make
check-gating`` runs it, and ``make check-gating-bad`` forces the lane-0 gate
of u_tile_nw open and expects a failure. ``make check-gating-each`` forces
eleven gates open in turn, one of each kind (a bank, the restriction,
prolongation and lane gates of a tile, the coarse, top lane, level-1 and
level-3 SRAM, halo relay, loader and phase gates), and each must fail. The
force acts on the gate's own request, not on its enable port, because a force
on the port reaches the net of the parent and with it the unit's function (a
forced bank enable accessed the bank in every cycle and passed). ``make
check-gating-ce-bad`` runs the workload on a copy of the RTL with tile mutant
103 (section 13.4) and expects the bench to pass and the check to fail on the
ce bound of bank 0 of colour 0 and on no other row. The patched module serves
all four tiles, so that bank fails in each of them.

The results on the release 1.2 RTL are given below (run 019).

==========================================  =============================================
Check                                       Result
==========================================  =============================================
make check-gating                           85 gates within their bounds, GATING PASS;
                                            every SRAM gate has exactly as many edges as
                                            its SRAM has ce cycles; the coarse gate is
                                            open in 73.3% of the window, the halo relay's
                                            in 48.2%
make check-gating-bad                       fails on the forced lane gate (140,239
                                            edges against a bound of 19,073)
make check-gating-each                      each of the eleven forced gates fails
==========================================  =============================================

The SRAM bounds were added after run 020 and were checked on the same RTL,
which has not changed since commit 4e3c320. The results are given below.

==========================================  =============================================
Check                                       Result
==========================================  =============================================
make check-gating                           85 gates and 36 SRAMs within their bounds,
                                            GATING PASS, and every SRAM with exactly the
                                            model's ce cycles
make check-gating-ce-bad                    BENCH PASS and every gate within its bound,
                                            GATING FAIL on the four bank-(0, 0) rows
                                            alone (16,656 ce cycles against 14,352)
make check-gating-bad                       fails on the forced lane gate alone
make check-gating-each                      each of the eleven forced gates fails
==========================================  =============================================

The gates that synthesis puts in replace the hold multiplexers, so one left
open would load its registers in every cycle and change the function, which
the bench and the equivalence check see. The gating check counts the RTL's
gates only, and on the RTL only, not on the netlists.

13.2 Workload with the SRAMs ungated
------------------------------------

The SRAM models make the read data unknown after an edge with ce low, and
hold them when no edge comes. Behind their gates the SRAMs see no edge
without ce, so a reader that took the data later than the cycle after its
access would pass. ``make check-sram-open`` runs the workload on a copy of the
RTL whose four SRAM wrappers enable their gates in every cycle, and it passes
(BENCH PASS). ``make check-sram-open-bad`` replaces the bank wrapper with
``tests/cases/cps_ram_256x64_late.sv``, whose readers see the data a cycle
late, and fails at the first phase beat (unknown ph_data).

13.3 Netlist checks of release 1.2
----------------------------------

The scan shift check runs through every chain with the gates open under
scan_en (SE of every gate on scan_en, which the floorplan check of the tile
holds), and the functional-scan and four-state reset checks run on the routed
netlists of release 1.2. ``make check-reset-x-netlist`` runs the four-state
reset check on the routed top with the tiles' netlists and the kit's cell
models, and ``make check-reset-x-netlist-bad`` leaves the driver of
ring_dout[0] open and expects unknown outputs. The results are in run 019
and run 130; the clean ``make signoff`` of runs 020 and 131 ran them all again
on the netlists of the release, and each passed and failed on its bad input.

13.4 Mutants of the gates
-------------------------

The sign-off command's mutant check drew mutants in the changed modules too
(runs 019 and 130, and the same figures in runs 020 and 131: tile 93.3% of
all and 90% of control logic caught, top 96.7% and 80%). Two survivors touch a gate. Top survivor 101 holds
``!reset_n`` at 1 in the logic of u_tile_se.prolong_reset_tail, which keeps
that tile's prolongation gate open and changes no function; the gating check
fails on exactly that gate forced open (``make check-gating-each``). Tile
survivor 103 holds the bank compare of the read-out at 1, so that bank 0
of colour 0 is read in every read-out cycle. Its ce and its gate open 768
more times in each plane, and the gate's edges still equal its ce cycles, so
the bound on the gate's edges does not see it. The bound on the SRAM's ce
cycles does (section 13.1). ``make check-gating-ce-bad`` applies the same
change to a copy of the RTL (``tests/cases/tile_read_out_bank0.patch``) and
runs the workload with the monitor, and the check fails on the ce bound of
that bank in every tile. The sign-off command's mutant check
still counts 103 as a survivor, because its bench sees no output change and
does not run the gating check.

The RTL of runs 022 and 133 changed the draw of the top. The tile's check
caught 93.3% of all and 90% of control logic again, with the same survivors
17, 18, 101 and 103. The top's caught 96.7% and 80%, with survivors 7, 92,
95, 102 and 108. Survivor 102 is the prolong_reset_tail mutant above, and 7,
95 and 108 are answered in section 8.1. Survivor 92 inverts valid at the
status end of the ring's crossing and is answered in section 14.5. Top
mutant 111 of the earlier draw was not drawn again.


14 Configuration ring checks
============================

Four benches of their own check the status that the ring reports, and the
frames that run on the configuration's reset defaults, against
:doc:`interface`, sections 4 and 5. Each drives cps_top at its ports with clk
at 1.0 ns and ring_clk at 5 ns, and they share ``tb/ring_host.svh``: a density
source of black planes or of one case from ``tests/cases``, a phase receiver
that takes every beat, and a ring host that writes and reads as interface
section 4.3 gives, a read feeding ring_dout back to ring_din. Every phase of a
black plane equals PHASE_OFFSET, so when each set carries an offset of its own
the receiver finds the first frame that carries it. Frames are counted from 1
after the core reset. The stream and ring signals are driven and sampled on
falling edges, so the benches run unchanged on the routed netlists, and they
run in Verilator with the same results.

14.1 Pending just after a write
-------------------------------

``tb/ring_pending_tb.sv`` runs one trial a frame, with NVC = 1 and black
planes. A trial writes a set with a new offset 300 to 6,000 cycles after the
first density beat of frame n, and reads with the update 2 to 20 ring_clk
periods after the write's update, 8 to 11 periods in half of the trials.
Before each write the ring edges are moved to a new phase against clk, from
0.05 to 0.95 ns after a clk edge in steps of 0.1 ns, and the write starts 0 to
7 ring periods later, so that the update meets the status transfer at many
points. The set must first show in frame n + 1, and a read whose update comes
before the first density beat of that frame must show configuration pending
1, busy 1 and frame count n - 1. The check prints RING-PENDING PASS or
RING-PENDING FAIL.

14.2 Reads and the host's rule
------------------------------

``tb/ring_reread_tb.sv`` applies the host's rule of interface section 4.4 to
25 sets, on black frames with NVC = 1. After a write the host reads until a
read shows pending 0 with frame count C. If the last read before it that
showed pending 1 showed F, C = F names frame F + 1 and C = F + 1 names frame
F + 2. Any other case leaves the set undecided.

The host reads every 1 to 6 ring periods, starts a read as soon as a frame
has ended, and reads back to back while the core waits at a boundary. Odd sets are
written while a frame runs, and the source starts the next frame without
waiting. Even sets are written while the source holds the first beat of a
frame back, which it does for 1,000 to 2,500 cycles at every other boundary.
Half of each kind have their update within 60 cycles of the next frame's
first beat, so that some miss it. The rule must name, for every set, the
first frame that carries its offset. A read changes no field and so sends
nothing, and every read after that, up to the next write, must show pending
0. The check prints RING-REREAD PASS or RING-REREAD FAIL with the counts of
right, wrong and undecided sets.

The check also prints the shortest frame at which the source did not wait:
24,686 cycles from the first density beat of plane 0 to the last phase beat of
plane 2, and 24,696 cycles to the first beat of the next frame. Black planes
are not solved, so no configuration gives a shorter frame. A frame of solved
planes at NVC = 1 with no sweeps takes 85,494 to 85,555 cycles to its last
phase beat on the flat, random and stars cases, and 10 more to the next
frame's first beat.

14.3 Status after a ring reset
------------------------------

``tb/ring_reset_status_tb.sv`` first runs two frames whose colour 0 is the
stars case, with NVC = 1, NU1 = 1 and NU2 = NU3 = 0, each of which clamps
5,095 coarse right-hand sides (CLAMP_COUNT 10,190). The source then holds
frame 3, which is black, and the core is idle. Later it stops the source inside
plane 0 of frame 3, and the core is busy. In each state a read gives the
reference status, and ring_rst_n is then pulsed 12 times, for its minimum
length of 3 ring_clk and 3 clk edges plus 0.05 to 4.9 ns, at six phases of
ring_clk against clk. After each release the first read has its update at the
first edge that takes one (the third from the release, interface section 5.4)
or 1 to 6 edges later, and two more reads follow back to back. busy, the frame
count and CLAMP_COUNT must equal the reference in every read, and REG0 to REG3
must read their defaults in the first. Configuration pending is not judged,
because the ring sends its defaults again after the reset. Frame 3 then
completes, after which the status must show frame count 3 and the same
CLAMP_COUNT. The check prints RING-RESET-STATUS PASS or RING-RESET-STATUS
FAIL.

14.4 Runs
---------

``make check-ring-pending``, ``make check-ring-reread`` and ``make
check-ring-reset-status`` run the checks on the RTL in a few seconds each.
Each ``-bad`` target runs its check on a copy of the RTL patched with
``tests/cases/ring_pending_before_mend.patch``,
``ring_reread_before_mend.patch`` or ``ring_reset_status_before_mend.patch``,
which restore the ring of release 1.3 for that fault alone, and expects the
check to fail. The results on the RTL, with these patches and on the RTL of
release 1.3 are given below.

=============  ========================  ===========================  ===========================
Check          RTL                       Patch of the fault           RTL of release 1.3
=============  ========================  ===========================  ===========================
pending        pass, pending 1 in all    fail, pending 0 in 10 of     fail, the same 10 reads
               48 reads                  the 30 reads 8 to 11
                                         periods after the write
                                         (all at 8 and 9)
reread         pass, 25 sets right,      fail, 25 sets undecided,     fail, 5 sets right and 20
               none of 10,122 reads      pending 1 in every read      wrong, 13,608 of 13,735
               after a set was applied                                reads after a set was
               pending                                                applied pending
reset status   pass, 72 reads            fail, status 0002 and        fail, the same 14 reads
                                         CLAMP_COUNT 0 in the first
                                         read after 14 of 24 resets
=============  ========================  ===========================  ===========================

With the status crossing reset by the ring reset, the status read at the
first update edge is 0002 with CLAMP_COUNT 0, and the true values return from
two edges after it, about 4 ring periods after the release.

The ``-netlist`` targets run the same benches on the routed top with the
tiles' netlists, the kit's cell models and the memory models. They take the
48 trials and 24 sets of the RTL runs, which ``RING_PENDING_TRIALS`` and
``RING_REREAD_SETS`` can lower. On the routed netlists of the present build
the three checks pass with the same counts as on the RTL, as given below.

=============  ======  =====================================  ========
Check          Result  Counts                                 Run time
=============  ======  =====================================  ========
pending        pass    pending 1 in all 48 reads              211 s
reread         pass    25 sets right, none of 10,122 reads    265 s
                       after a set was applied pending
reset status   pass    72 reads, CLAMP_COUNT 10,190           23 s
=============  ======  =====================================  ========

14.5 Late synchronizers
-----------------------

In the two-state simulation every synchronizer takes its second edge, so the
status transfers keep a fixed rhythm. The sign-off command's top mutant 92
inverts valid at the status end, so that the pending bit's fresh-word term
ends two ring_clk periods after the configuration transfer returns to idle,
whatever has arrived. Those two periods cover the gap before the next status
word in every trial of section 14.1, and in 60 trials at each ring_clk period
of 4, 6, 8 and 12 ns with the read 4 to 9 periods after the write, so the
pending check passes on it. With late synchronizers, as after a metastable
first sample, the gap is longer. ``make check-ring-pending-late`` runs the
pending check with the macro LATE_STATUS_SYNC, which forces the request input
of the status crossing's ring end and the acknowledge input of its core end to
copies delayed by one edge of their own clocks. The RTL passes it. ``make
check-ring-pending-late-bad`` applies ``tests/cases/ring_pending_status_valid.patch``,
which counts every cycle without valid as a fresh word, as the mutant does,
and the check fails with pending 0 in 10 reads. The late variant runs on the
RTL only, because it forces signals by their names in the RTL. The sign-off
command's mutant check still counts 92 as a survivor, because it runs only the
top-level bench.

14.6 Frames on the reset defaults
---------------------------------

Every other bench, the top-level bench among them, writes a set before its
first frame, so no frame of theirs runs on the defaults that a reset puts in
the ring-side configuration. ``tb/ring_defaults_tb.sv`` runs three frames
whose colour 0 is the seam case and whose colours 1 and 2 are black:

- Frame 1 follows the release of both resets with nothing written: the ring
  leaves reset 8 ring_clk periods before the core. It must run NVC = 16, NU1
  = NU2 = 1, NU3 = 5, scale 1024 and PHASE_OFFSET 0 (:doc:`interface`,
  sections 4.2 and 5.3).
- Frame 2 runs a written set that differs from the defaults in every field:
  NVC = 1, NU1 = 0, NU2 = 2, NU3 = 1, scale 46,341 and PHASE_OFFSET 7. The
  source holds its first beat until 40 ring_clk periods after the write.
- Frame 3 follows a ring reset alone, of its minimum length, while the core
  is idle, with no ring access until the frame has ended. The ring sends the
  defaults again, and frame 3 must run on them.

Every phase beat of the three frames, 36,864 in all, is compared with the
reference model's. ``model/make_vectors.py`` writes the two reference frames,
``defaults_seam`` and ``written_seam``, to ``build/ring_checks/vectors``;
they are not part of ``tb/vectors``. The bench checks that the reference's
density equals what its source sends and that the reference configurations are
the defaults and a set that differs from them in every field. After each
frame two reads back to back must show REG0 to REG3 as the defaults or as the
written set, busy 0, the frame count, configuration pending 0 and
CLAMP_COUNT 0. Pending 0 in the second read holds because a read's update
changes no field and so sends nothing (:doc:`interface`, section 4.4). The
check prints RING-DEFAULTS PASS or RING-DEFAULTS FAIL.

``make check-ring-defaults`` runs it on the RTL in about 5 s.
``make check-ring-defaults-bad`` runs it on a copy of the RTL patched with
``tests/cases/ring_defaults_sweeps_width.patch``, a one-line fault that
declares the reset value of REG1 as bits 15 to 1. The chain still resets to
0511, so REG1 reads its default, but the ring-side NU1, NU2 and NU3 that
either reset loads come from bits shifted by one: NU2 = 2, NU3 = 10, and an
NU1 whose lowest bit lies outside the constant. The check fails on it, as
given below. The same bench and the same patched copy gave the same counts in
Verilator 5.046 (compiled by hand, not by a make target).

==============  =================================  ===================================
Input           Phase beats                        Reads
==============  =================================  ===================================
RTL             pass, none of 36,864 wrong         all six as expected
Patched copy    fail, 8,192 wrong: all 4,096 of    the second read after frames 1
                colour 0 in frames 1 and 3;        and 3 shows pending 1, since the
                frame 2 right                      first read's update found NU1 to
                                                   NU3 different from the chain and
                                                   sent the set again
==============  =================================  ===================================

``make check-ring-defaults-netlist`` runs the bench on the routed top with
the tiles' netlists, as the other ``-netlist`` targets of section 14.4 do.
On the routed netlists that the flow built in a fresh build folder from
commit f10423e, whose flow and design sources are those of release 1.3.1,
it passes with none of 36,864 beats wrong and all six reads as expected, in
141 s. It was not run on a netlist of the patched copy, which would need a
synthesis of that copy.


15 Status crossing check
========================

``tb/status_hold_tb.sv`` checks the status crossing of :doc:`top`, section 4.2,
through core resets that start at every point of a transfer. It drives
cps_top with clk at 1.0 ns and ring_clk at 5 ns. The ring's edges start
1.87 ns late, so that no edge of one clock lies within 130 ps of an edge of
the other. After power-up one density beat opens a frame, so that busy is set
in every status word until the next core reset. rst_n is then held low for
its minimum of 23 ns (:doc:`interface`, section 5.2) 400 times. Each reset
starts a set delay after the rise of a status request whose word has busy set.
The delays step by 75 ps over the 30 ns from one request to the next, and each
reset edge lies 13 ps off the 25 ps grid of the clocks.

The bench reads req and the held word of u_ring.u_status_send, and the request
synchronizer, ack and data of u_ring.u_status_receive. A capture is an edge of
ring_clk at which ack rises. The check fails if:

- a captured word differs from the held word at the rise of the last request,
- the held word changes while req is high or a stage of the request
  synchronizer holds 1,
- no capture follows a reset, or no request with busy set rises within 2,000
  cycles.

It prints STATUS-HOLD PASS or STATUS-HOLD FAIL, with the number of resets after
which each rule broke. ``make check-status-hold`` runs it with
``tb/status_hold.f``. ``make check-status-hold-bad`` applies
``tests/cases/status_hold_bad_load.patch`` to a copy of the RTL, which restores
the source end of release 1.3, and expects the check to fail. That source
loads its held word in every cycle of its reset, because the status crossing
ties start to 1, while the ring end runs on for up to 15 ns until the reset
reaches it through its own synchronizer.

``make check-status-hold-netlist`` runs the same bench on the routed top with
the tiles' netlists and the kit's cell models. The probe lines are generated
from the instance names of the crossing's 56 flops in the netlist, each read as
the complement of its QN, and the run stops if a flop is missing.
STATUS_HOLD_NETLIST_TRIALS sets a smaller number of resets. On the synthesized
and on the routed top, a copy whose data[0] and data[1] flops of the ring end
had their inputs swapped failed after 37 of 40 resets, and a copy with the
request flop renamed stopped the run.

The results are given below.

=====================================  ==============================================
Run                                    Result
=====================================  ==============================================
RTL of this revision                   pass, 832 requests and 780 captures
source end of release 1.3 (bad input)  fail after 147 of 400 resets: a wrong word
                                       captured after 82, the held word changed
                                       under a request after 147
RTL of release 1.3                     the same as the bad input
synthesized top and tiles              pass, in 8 s
routed top and tiles                   pass, in 10 s
=====================================  ==============================================

The check covers core resets alone. Ring resets and the words that a status
read shows at ring_dout are left to the top-level bench.


16 Early pr\_ beat check
========================

``tb/tile_early_beat_tb.sv`` drives cps_tile alone and checks that every beat
that pr_ready takes is stored (:doc:`interface`, section 8, and :doc:`tile`,
sections 8 and 14). The RTL runs with two lanes at tile_id 0 and one lane at
tile_id 1 side by side, and the netlist run takes the routed tile. Each of
the three runs resets the tile, sends CLEAR, loads all 1,024 words with
v = 0, sends COMMIT and then PROLONG at edge E0. The pr\_ stream carries the
coarse field ``v_c(I, J) = ((37 I + 11 J + I J) mod 101 - 50) * 97`` in 512
beats, and its first beat is offered at E0, at E0 - 3 while the tile is idle,
or at E1. Every halo link is looped back through one relay register, so that
each neighbour is a twin in lockstep with the same field.

With v = 0 every ``e`` equals its ``v_c``, and the corrected point is
``(9 e + 3 e_row + 3 e_column + e_diagonal + 8) >>> 4``, with the cell indices
clamped to 0 to 31 for the reflection at the outer edges and the twins at
the inner edges. The check fails if pr_ready is not 1 at the first beat, if a
run takes other than 512 beats, if sq_done does not follow within 4,000
cycles, if a seam or edge message or a point read out over po\_ differs from
the field, or if the messages and read-out of a run differ from those of the
run at E0. It prints one line a run and TILE-EARLY-BEAT PASS or FAIL.

``make check-tile-early-beat`` runs it with ``tb/tile_early_beat.f``. ``make
check-tile-early-beat-bad`` applies ``tests/cases/tile_early_beat_bad_gate.patch``,
which restores the prolongation unit and its gate as they were in release
1.3, and expects the check to fail. There the pr\_ port register sits behind
the gate, which stays shut while the tile is idle, so it misses a beat that
pr_ready takes. ``make check-tile-early-beat-netlist`` runs the bench
on the routed tile. The results are given below.

============================  =====================  =====================  =====================
Tile                          First beat at E0       At E0 - 3              At E1
============================  =====================  =====================  =====================
RTL, one and two lanes        pass, sq_done 2,962    pass, 2,963 cycles     pass, 2,963 cycles
                              cycles after E0
release 1.3 unit (bad input)  no sq_done, beat 0     no sq_done, the beats  pass
                              lost, hx e(0, 31)      of E0 - 3 to E0 lost,
                              from cell (1, 1)       e(0, 31) from (1, 7)
routed tile                   pass                   pass                   pass
============================  =====================  =====================  =====================
