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
                offered beat until den_ready, and inserts random gaps where a
                run asks for them
Phase receiver  accepts ph\_ beats, applies random back-pressure where a run
                asks for it, and compares every beat with the expected one
Ring driver     shifts words on the ring, pulses ring_upd, reads ring_dout
Reset driver    pulses rst_n, ring_rst_n or both at the minimum length
Watchdog        ends a run that exceeds its cycle limit or takes no beat for
                400,000 cycles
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
* den_ready and ph_valid are never unknown after the first reset, and
  ph_data is never unknown on a valid beat.

A run passes when all its frames have been received and no check has failed.
It then prints ``BENCH PASS`` as its last line. Otherwise it prints the first
error, ``BENCH FAIL`` and one ``$error``. The first 20 errors are printed in
full, and a run stops after 21.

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

The runs are listed below. Each run ends with BENCH PASS or BENCH FAIL, and
every run starts by releasing ring_rst_n, writing its configuration on the ring
and then releasing rst_n. The scenario names refer to ``tb/vectors``, and a
plane written 0 is black.

==========  ====================================  ====================================  ================================  ==============
Run         Drives                                Checks                                Rule covered                      Review item
==========  ====================================  ====================================  ================================  ==============
workload    frame of seam_nvc1 (3 real planes,    every beat; status after the first    throughput goal; configuration    R2, R7
            NVC = 1), no gaps, no back-pressure;  frame (frame count 1, busy, nothing   applied at a frame boundary
            NVC = 2 written on the ring while     pending); the NVC = 2 frame matches
            plane 0 solves; then seam plane of
            seam_nvc2, 0, 0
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
            pulsed while loading and emitting,    the frame in progress is exact; the   cycle of a transfer
            and 14 times while solving, 0 to 13   next frame runs with the last
            ring_clk cycles after an update       complete set; REG0 to REG3 read back
            that carries another scale
reset_both  random ring inputs, then both         the black frame after each reset,     both resets, both release         R5, R6
            resets (ring released first); a       then the seam plane, are exact        orders, random start
            black frame and the seam plane;
            both resets again while solving
            (core released first); again a
            black frame and the seam plane
sweeps      dark plane of sweeps_nvc1, 0, 0       every beat                            NU1, NU2, NU3 and scale taken
            with NU 2/0/1 and scale 46,341                                              from the ring
==========  ====================================  ====================================  ================================  ==============

The workload run places one real plane and two black planes in its NVC = 2
frame to keep the run short. The black planes skip the solve, and the figure is
taken from plane 0 alone.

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
shows up in the phases if any of them is applied.


3 Resets
========

Resets are asserted at a random point within a clk cycle. The bench counts
clock edges while a reset is low, so that ring_clk jitter can only make a pulse
longer. The lengths used are given below.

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
The bench prints the sum but does not assert it. The window from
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


6 What is not checked
=====================

The following are not checked by the bench. The clamp count is compared only
where the whole scenario counts zero clamps, because the vectors give one
figure per frame and not per plane. The latency bounds of the lanes and the
halo links are left to the assertions in the RTL. Scan is not driven, and
scan_en is held at 0. The phases of a flat plane at a level that is not a power
of two are not zero (:doc:`numerics`), so the flat run uses levels at which
they are.


7 Results
=========

The runs were made on the RTL as first integrated, in Verilator 5.046 with
seed 1 and in the four-state simulator with seeds 1 and 2. Every run fails at
the first phase beat of a plane with a nonzero density. The flat plane of 2,048
returns phases of 158 to 223 instead of 0, and the seam plane returns nearly
the same pattern, so the solve does not yet follow the density. Planes of zero
density return zero phases as expected.

A copy of the bench with the phase comparison turned off was run to measure the
run times and to exercise the other checks. All of those checks passed in both
simulators, which covers the stream protocol, reset behaviour, ring read-back,
status words and the absence of hangs. The results are given below.

==========  ============  ================  ======================================
Run         Cycles        Verilator time    Result with the phase comparison
==========  ============  ================  ======================================
workload    196,078       1.3 s             fails at frame 0, plane 0, beat 0
flat        113,121       0.7 s             fails at frame 0, plane 0, beat 0
seams       142,048       1.3 s             fails at frame 0, plane 0, beat 0
zero_color  83,806        1.1 s             fails at frame 0, plane 0, beat 0
stalls      154,231       1.0 s             fails at frame 0, plane 0, beat 0
ring        167,106       1.3 s             fails at frame 0, plane 0, beat 0
reset_core  101,321       0.7 s             fails at frame 0, plane 0, beat 0
reset_ring  108,194       0.9 s             fails at frame 0, plane 0, beat 0
reset_both  115,491       1.0 s             fails at frame 3, plane 0, beat 0
                                            (the black frames 0 and 2 pass)
sweeps      52,267        0.7 s             fails at frame 0, plane 0, beat 0
==========  ============  ================  ======================================

The ten runs take about 10 seconds together. The workload run measured
color_cycles = 37,535 and vcycle_cycles = 29,292, which gives a frame of
1,430,745 cycles. These figures will change once the phases match.
