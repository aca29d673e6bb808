===================================
Run 011: first sign-off of the tile
===================================

The tile was built from synthesis to GDS on one RTL (47,090 synthesized
cells, 11,845 registers, die 258.714 x 104.220 um), the placed netlist was
proved equal to that RTL, and the sign-off command then judged the routed
tile (``make signoff-tile``, 8 threads, 23 minutes). The flow's own figures
for this layout were a setup WNS of +16.3 ps at SS and a hold WNS of +8.8 ps
at FF. The global route left no gcell edge over capacity, detailed routing no
violation, and the post-route hold repair added 7 buffers.

Every layout and timing check passed. The figures of sign-off are listed
below.

============================  ==============  ==============
Figure                        Sign-off        Limit
============================  ==============  ==============
Setup slack, func SS          +25.9 ps        0
Hold slack, func FF           +10.3 ps        0
Setup slack, shift SS         +5,627 ps       0
Port register skew, SS        9.7 ps          50 ps
Clock pin slew, TT            34.8 ps         60 ps
Mean clock arrival, SS / FF   236 / 144 ps
Static IR drop, VDD           0.57%           1.0%
Router violations             0               0
DRC, judged rules             0               0
LVS opens and shorts          0               0
Cells (buffers aside)         46,960          75,000
Utilization                   54.4%
Power, workload at TT         56.3 mW
============================  ==============  ==============

Five checks failed, none of them in the layout:

.. code-block:: text

   FAIL  structure  fail unread_input: 43 unread inputs not listed under [[allow]]
                    what = "unread_input": hx_in_data[21], hx_in_data[22], ...
   ERROR rtl        error run: read_slang: these cells are in no Liberty file and
                    no [[macro]]: $mem_v2; read_verilog: yosys exited with 1:
                    rtl/cps_window.sv:10: ERROR: syntax error, unexpected '['
   FAIL  gatesim    fail final/test=workload: fails from seed1, seed2, seed3, ones:
                    %Error: cps_phase.sv:220: Assertion failed in
                    cps_top_tb.dut.u_phase.response_one_hot
   FAIL  mutants    fail all: 80 % (at least 85), 24 of 30 caught
   ERROR record     runs/signoff.csv has no row for cps_tile

The structure check finds 43 input bits of the tile that no logic reads,
starting at hx_in_data[21]. Either the halo port is wider than the data that
it carries, or the bits need an entry under ``[[allow]]`` with a reason from
the RTL.

The rtl check reads the RTL with its own front end, which leaves unpacked
register arrays that it infers as memories as memory cells ($mem_v2) that it
cannot map. After process conversion such arrays stand in
cps_row_buffer (words), cps_window (word_prev, word_cur, word_next),
cps_halo_buffer (hx_committed, hy_committed, hx_tap), cps_lane (tag_pipe),
cps_restrict (entry, sum_r, sum_v, mean_v, point_residual) and cps_prolong
(e_slot, cell_e, mean_v, sum_correction, queue). Its second front end stops
at the first unpacked array port (load_word in cps_window.sv). The
equivalence check of synthesis against the routed netlist passed on all
11,845 registers and 268 outputs.

The gate-level runs of the top's testbench stop in the first two clock
cycles. In the all-ones and some random start states the top's synchronized
core reset (u_core_reset_sync) starts deasserted, so the response_one_hot
assertion of cps_phase is live before any reset has reached the tiles, whose
po_valid registers start at one. The synthesized netlist fails with one seed
and the routed netlist with all three. The RTL runs of the same tests pass.

The record check needs the figures in ``runs/signoff.csv``, which a run with
``--record`` writes. Run 012 was that run, on the same layout and tile RTL. It
repeated every verdict above and wrote 17 figures. The top's RTL had changed
in between, so the bench figures moved (a colour took 46,111 cycles against
45,802). The figures must be recorded again after each change that moves
them by more than 2%.

==============================  ============  ============
Figure                          Run 010       Run 011
==============================  ============  ============
Setup WNS, flow (SS)            +23.0 ps      +16.3 ps
Hold WNS, flow (FF)             +9.8 ps       +8.8 ps
Setup WNS, sign-off (SS)        not run       +25.9 ps
Hold WNS, sign-off (FF)         not run       +10.3 ps
Gcell edges over, final         2             0
Router violations               0             0
Equivalence, placed netlist     inconclusive  equivalent
==============================  ============  ============

Not checked in this run: the DRC deck ran on 58 of the die's 286 windows of
10 um, as sign-off does for a die of this size, and 27,113 markers in the 11
rules that stock blocks also break were not judged. The banks are black boxes
in DRC and LVS, and their timing, power and IR figures rest on a typical-only
model and are estimates. Flat timing with the top and the second port budget
were not run.
