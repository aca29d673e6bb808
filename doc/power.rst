=====
Power
=====

On the workload at TT, a tile draws 56.42 mW and the whole design 287.45 mW
in release 1.1 (run 129). The SRAMs take 82.6% of a tile and 12.7% of the
whole design outside the tiles. Most of the rest is the clock pin power of
the registers and the clock trees, which is drawn in every cycle whether or
not a register loads a new value. Release 1.2 recovers that power by clocking
the SRAMs and registers only in the cycles that use them. This section gives
the power and the activity of every unit before that change.


1 Power by unit
===============

1.1 Source and method
---------------------

The figures come from the power group of the sign-off command in run 129,
which takes the activity of the bench's workload run (``+test=workload``) on
the routed layouts at TT and writes the power of every instance. The top is
computed with its tiles as macros, and each tile counts with the power of its
own sign-off. Every SRAM instance adds a fixed power from the sign-off
configuration on top of its Liberty energy:

=================  ========================
Macro              Fixed power per instance
=================  ========================
fakeram_256x64     3.0 mW
fakeram7_256x256   9.0 mW
fakeram_256x128    5.0 mW
fakeram7_128x64    2.0 mW
=================  ========================

``scripts/power_by_unit.py`` sums an instance table by unit and by cell kind.
It takes the sign-off folders of one or more levels as its arguments and fails
when a line cannot be parsed, when a row's internal, switching and leakage
power do not add up to its total, or when the sums differ from the report's
power_mw, internal, switching, leakage or macro power by more than 1 nW. On
run 129 every sum equals the report. The command is::

   python3 scripts/power_by_unit.py SIGNOFF/cps_tile_full SIGNOFF/cps_top_eco_full

Only registers, clock gates and macros keep their RTL names after synthesis.
The combinational cells are flat, so they are given in one row (logic without
hierarchy), as are the cells that the flow adds (clock tree, repair, hold and
port buffers).

1.2 Tile
--------

The power of each unit of cps_tile is given below. A unit's power is almost
entirely the clock pin power of its registers. An ungated register draws about
1.2 uW at 1.0 GHz whatever it loads, while the registers behind the clock
gates of release 1.1 (halo buffer, window, row buffer) draw about 0.04 uW.

==============================  ===============  ======  ==========  =====
Unit                            Module           Flops   Power (mW)  Share
==============================  ===============  ======  ==========  =====
8 banks, g_colour[c].g_bank[m]  cps_ram_256x64   0       46.622      82.6%
u_restrict                      cps_restrict     1,063   1.282       2.3%
g_two_lanes.g_lane[0].u_lane    cps_lane         996     1.183       2.1%
g_two_lanes.g_lane[1].u_lane    cps_lane         984     1.167       2.1%
u_prolong                       cps_prolong      2,240   1.143       2.0%
u_halo                          cps_halo_buffer  4,026   0.156       0.3%
u_window                        cps_window       992     0.147       0.3%
u_row_buffer                    cps_row_buffer   680     0.111       0.2%
u_ctrl                          cps_tile_ctrl    69      0.085       0.2%
Own registers                   cps_tile         796     0.959       1.7%
Clock tree                                       0       2.856       5.1%
Repair, hold and port buffers                    0       0.302       0.5%
Logic without hierarchy                          0       0.410       0.7%
Total                                            11,846  56.422      100%
==============================  ===============  ======  ==========  =====

The eight banks draw between 5.826 and 5.831 mW each, of which 3.0 mW is fixed
and 2.69 mW is the internal power of the macro's Liberty model. That internal
power is the same for every macro at both levels, whatever its enable rate, so
it follows the macro's clock and not its accesses.

1.3 Top
-------

The power of each unit of cps_top is given below, with the tiles at the power
of their own sign-off.

===============================  ===================  ======  ==========  =====
Unit                             Module               Flops   Power (mW)  Share
===============================  ===================  ======  ==========  =====
4 tiles, u_tile_*                cps_tile             0       225.686     78.5%
u_coarse.u_level1_red            cps_ram_256x256      0       11.950      4.2%
u_coarse.u_level1_black          cps_ram_256x256      0       11.943      4.2%
u_coarse.u_level2                cps_ram_256x128      0       7.850       2.7%
u_coarse.u_level3                cps_ram_128x64       0       4.831       1.7%
u_coarse.u_window                cps_coarse_window    4,692   6.251       2.2%
u_coarse, own registers          cps_coarse           924     1.223       0.4%
u_coarse.u_lane                  cps_lane             797     1.087       0.4%
u_coarse.u_ctrl                  cps_coarse_ctrl      759     0.900       0.3%
u_coarse.u_gather                cps_coarse_gather    599     0.682       0.2%
u_coarse.u_right_operator        cps_coarse_operator  428     0.582       0.2%
u_coarse.u_operator              cps_coarse_operator  406     0.552       0.2%
u_coarse.u_restrict              cps_coarse_restrict  400     0.465       0.2%
u_coarse.u_scatter               cps_coarse_scatter   372     0.422       0.1%
u_coarse.u_merge                 cps_coarse_merge     281     0.332       0.1%
u_coarse.u_correct               cps_coarse_correct   279     0.316       0.1%
u_coarse.u_prolong               cps_coarse_prolong   124     0.171       0.1%
u_phase                          cps_phase            609     0.709       0.2%
u_halo                           cps_halo_xchg        404     0.495       0.2%
u_vseq                           cps_vseq             190     0.225       0.1%
u_loader                         cps_loader           181     0.215       0.1%
u_ring                           cps_ring             294     0.148       0.1%
Reset synchronizers, tile_rst_n  cps_sync, cps_top    9       0.006       0.0%
Clock tree                                            0       6.547       2.3%
Repair, hold and port buffers,                        0       1.646       0.6%
ECO cells
Logic without hierarchy                               0       2.216       0.8%
Total                                                 11,748  287.450     100%
===============================  ===================  ======  ==========  =====

1.4 By cell kind
----------------

The same power is given by cell kind below. The top's columns hold its own
cells and leave out the 225.686 mW of the tiles. The SRAM rows include the
fixed power (24.000 mW in a tile, 25.000 mW in the top).

=====================  ==========  =========  =========  ========
Kind                   Tile cells  Tile (mW)  Top cells  Top (mW)
=====================  ==========  =========  =========  ========
SRAM macros            8           46.622     4          36.574
Flops                  11,846      6.229      11,748     14.781
Clock gates            7           0.003      0          0.000
Buffers and inverters  20,187      3.245      21,646     8.602
Other logic            22,746      0.323      26,149     1.807
Total                  42,794      56.422     59,547     61.764
=====================  ==========  =========  =========  ========

Fill, tap and decap cells draw nothing and are left out of the counts.


2 Busy fractions
================

2.1 Method
----------

A unit is busy in a cycle when any of its registers loads a new value at the
clk edge that ends the cycle. An SRAM is busy in a cycle when its ce is high
at that edge. The fractions are taken over the window of the workload run that
the sign-off command reports, from the edge that takes the first density beat
(132 ns) to the edge that takes the last phase beat of the first frame
(140,370 ns). The window holds 140,239 cycles of clk at 1 ns and one frame of
three colour planes at NVC = 1.

``tb/busy_monitor.sv`` is bound into the unchanged bench and into every
instance of cps_clock_gate, and ``tb/busy.f`` lists it with the bench and the
workload run. The monitor watches every register of every unit by its
hierarchical name and marks the unit busy when one of them changes. It counts
the busy cycles at the falling edge of clk, by which every load on clk or on a
gated clock has settled, so the count holds when registers move behind clock
gates. SRAM enables are read at the rising edge, as the macros read them. The
monitor also counts the rising edges of every gated clock in the window,
outside reset. It finds the window itself from the stream handshakes, and the
report fails unless that window equals the bench's workload_start_ns and
workload_end_ns.

``scripts/busy_monitor.py generate`` writes the monitor from the register
records of both levels, which are the synthesized netlists or the sign-off
instance tables. A register is listed under the unit of its hierarchical name,
with the units of section 1. Only the registers that synthesis kept are
watched, so a register that is constant, feeds only assertions or equals
another one is left out, as it draws no power of its own. The monitor must be
generated again when registers are added or renamed. A register that is
missing from the RTL stops the run at elaboration, but a register that is
missing from the record is not watched.
``scripts/busy_monitor.py report LOG`` prints the tables below from the
simulator's log.

The figures were measured in the four-state simulator, seed 1, on the RTL of
commit fac1740 (release 1.1's RTL with the phase offset folded in), with the
monitor generated from the instance tables of run 129. The bench passed.

2.2 Tile units
--------------

The busy fraction of every tile unit is given below for each tile.

============================  =========  =========  =========  =========  =========
Unit                          Registers  u_tile_nw  u_tile_ne  u_tile_sw  u_tile_se
                              (bits)
============================  =========  =========  =========  =========  =========
g_two_lanes.g_lane[0].u_lane  996        12.3%      12.5%      12.6%      12.9%
g_two_lanes.g_lane[1].u_lane  984        12.5%      12.7%      12.7%      13.0%
u_restrict                    1,063      12.5%      12.7%      12.6%      12.8%
u_prolong                     2,240      20.2%      20.3%      20.2%      20.4%
u_window                      992        9.1%       9.3%       9.2%       9.4%
u_row_buffer                  680        8.9%       9.1%       9.1%       9.3%
u_halo                        4,026      1.6%       1.6%       1.6%       1.6%
u_ctrl                        69         20.6%      20.7%      20.7%      20.7%
Own registers (cps_tile)      796        37.8%      37.8%      37.8%      37.8%
============================  =========  =========  =========  =========  =========

2.3 Top units
-------------

The busy fraction of every unit of the top is given below. The first row
counts the cycles in which any register of cps_coarse or of its parts loads.

=========================  =========  ======  ========
Unit                       Registers  Busy    Fraction
                           (bits)     cycles
=========================  =========  ======  ========
u_coarse, all registers    10,061     95,940  68.4%
u_coarse, own registers    924        82,846  59.1%
u_coarse.u_window          4,692      71,425  50.9%
u_coarse.u_lane            797        81,747  58.3%
u_coarse.u_ctrl            759        83,325  59.4%
u_coarse.u_operator        406        80,035  57.1%
u_coarse.u_right_operator  428        78,830  56.2%
u_coarse.u_restrict        400        71,495  51.0%
u_coarse.u_prolong         124        73,915  52.7%
u_coarse.u_merge           281        62,886  44.8%
u_coarse.u_gather          599        6,150   4.4%
u_coarse.u_scatter         372        3,404   2.4%
u_coarse.u_correct         279        2,340   1.7%
u_halo                     404        39,661  28.3%
u_loader                   181        12,299  8.8%
u_phase                    609        12,317  8.8%
u_ring                     294        51,428  36.7%
u_vseq                     190        498     0.4%
Reset synchronizers        9          0       0.0%
=========================  =========  ======  ========

2.4 SRAMs
---------

The cycles with ce high are given below for each SRAM. The banks are the same
in all four tiles.

=========================  =========  ========
SRAM                       ce cycles  Fraction
=========================  =========  ========
Bank (c, 0), c = 0, 1      14,352     10.2%
Bank (c, 1) and (c, 2)     14,592     10.4%
Bank (c, 3)                14,448     10.3%
u_coarse.u_level1_red      26,280     18.7%
u_coarse.u_level1_black    26,280     18.7%
u_coarse.u_level2          18,960     13.5%
u_coarse.u_level3          12,672     9.0%
=========================  =========  ========

2.5 Clock gates of release 1.1
------------------------------

The rising edges of the gated clocks of release 1.1 in the same window are
given below. Every tile has the same counts within two edges.

==========================  ======  ========
Gate                        Edges   Fraction
==========================  ======  ========
u_row_buffer.u_gate         12,288  8.8%
u_window.u_shift_gate       13,839  9.9%
u_halo.u_hx_pending_gate    480     0.3%
u_halo.u_hy_pending_gate    240     0.2%
u_halo.u_committed_gate     541     0.4%
u_prolong.g_slot[0].u_gate  3,843   2.7%
u_prolong.g_slot[1].u_gate  3,840   2.7%
==========================  ======  ========


2.6 Gating check
----------------

The gating check holds the rising edges of every gated clock in the window to
the busy count of the unit or SRAM behind the gate, so that a gate left open
fails. A gate may have at most ratio x busy + slack edges. The ratio, slack
and a reason for every gate stand in ``tests/cases/gating_bounds.tsv``, one
row per pattern of gate paths, in which each * stands for the same text in the
gate and in the unit. The check fails when a gate exceeds its bound, when a
gate matches no row or more than one, when a row matches no gate, and when
the log has no BENCH PASS, no window or no gate. It runs on the same log as
the report::

   python3 scripts/busy_monitor.py check LOG

For the bad input, the run is repeated with
``+define+FORCE_GATE_OPEN=cps_top_tb.dut.u_tile_nw.g_two_lanes.g_lane[0].u_lane_gate``,
which forces that gate's enable to 1. The lane is functionally the same, so
the bench passes, and the check must fail.

On the RTL of commit 0f4f191, which puts every SRAM behind its own gate and
gates the lanes, the restriction, the prolongation and the top's units by the
sequencer's phase, all 85 gates are within their bounds. The gated clock of
every SRAM has exactly as many edges as the SRAM has ce cycles, and the halo
relay's gate is open in about twice as many cycles as the relay loads. With
the lane gate of u_tile_nw forced open the check fails on that gate alone
(140,239 edges against a bound of 19,073). The unit gates also stop loads that
the units made outside their commands, which lowers the busy counts below
(u_tile_nw, the other tiles alike).

====================  ============  ============
Unit                  Release 1.1   RTL of
                                    0f4f191
====================  ============  ============
Tile lane 0           12.3%         8.6%
Tile lane 1           12.5%         8.8%
Tile u_restrict       12.5%         4.4%
Tile u_prolong        20.2%         7.0%
Tile u_window         9.1%          9.0%
Tile own registers    37.8%         37.7%
u_coarse.u_lane       58.3%         29.0%
u_halo (top)          28.3%         24.7%
====================  ============  ============

The busy counts of the other units and the ce cycles of every SRAM are
unchanged.

2.7 SRAM access bound
---------------------

The gate of an SRAM is enabled by its ce, so a fault that adds accesses opens
the gate with them, and the gate's edges still equal the SRAM's ce cycles.
The gating check therefore also holds the ce cycles of every SRAM in the
window to the accesses that the reference model makes on the same frame.

``model/cps_access.py`` counts the reads and writes of every bank and coarse
macro for each tile and coarse command, from the schedules in :doc:`tile`
(sections 2, 4, 8 and 9) and :doc:`coarse` (sections 3 to 8). It takes the
steps of each colour plane from the model's own solve, so that the sweep
counts, the number of V-cycles and black planes, which are loaded and read
out but not solved, follow the configuration. ``scripts/sram_bounds.py``
reads the bench's workload run, whose window holds its first frame (scenario
seam_nvc1 at NVC = 1 and NU = 1/1/5), and writes the bound of each SRAM, the
model's count plus an allowance, to ``tests/cases/sram_bounds.tsv``. The table
is generated and is written again by ``make sram-bounds`` after a change to
the model, a schedule or the workload. ``make check-gating`` stops before the
run when the table differs from the model, and the model's tests fail in that
case as well.

The check fails when the ce cycles of an SRAM exceed its bound, and names the
SRAM with its count, the model's count and the allowance. It also fails when
an SRAM in the log has no row and when a row has no SRAM.

On the release 1.2 RTL every SRAM has exactly the model's count, so every
allowance is 0. A bank's ce rises only for a load beat, a read-out request, a
window read, a write-back or a prolongation access, and a coarse macro's only
for a stream read, an own-read, a write-back, a span fetch or a gather,
scatter or correction access, once for every word that the schedule names.
The window holds whole planes, because the sequencer starts the next plane
only after cps_phase has sent the last phase beat. A run with a monitor that
also counted the cycles with we high found the model's reads and writes as
well. The committed monitor counts ce only. The counts are given below and
are the same in all four tiles.

=========================  ======  ======  =====================
SRAM                       Reads   Writes  Bound (ce cycles)
=========================  ======  ======  =====================
Bank (c, 0), c = 0, 1      11,280  3,072   14,352
Bank (c, 1) and (c, 2)     11,520  3,072   14,592
Bank (c, 3)                11,376  3,072   14,448
u_coarse.u_level1_red      17,832  8,448   26,280
u_coarse.u_level1_black    17,832  8,448   26,280
u_coarse.u_level2          14,352  4,608   18,960
u_coarse.u_level3          9,600   3,072   12,672
=========================  ======  ======  =====================

For the bad input, ``make check-gating-ce-bad`` runs the workload on a copy
of the RTL with ``tests/cases/tile_read_out_bank0.patch``, which reads bank 0
of colour 0 in every read-out cycle as tile mutant 103 does
(:doc:`verification`, section 13.4). The bench passes and every gate stays
within its bound, so the check must fail on the ce bound of that bank alone.


3 Measures
==========

3.1 Gates and their enables
---------------------------

Release 1.2 clocks the SRAMs and registers only in the cycles that use them,
through three kinds of clock gate. Every gate is the kit's ICGx1_ASAP7_75t_R,
a latch-based gate whose enable is sampled while its clock is low and whose
test enable SE is scan_en, so that every gated register shifts. The SRAM and
unit gates are written in the RTL through cps_clock_gate. The register gates
are put in by synthesis in place of the hold multiplexers of every load
enable that sixteen bits or more share. The gates of each kind are listed below.

=====================================  ===========  ==========================================  ===============
Gate                                   Gates        Enable                                      Registers or
                                                                                                macros gated
=====================================  ===========  ==========================================  ===============
Bank, g_colour[c].g_bank[m].u_ram      8 a tile     ce of the cycle (bank select of the         1 macro each
                                                    tile's read and write ports)
Coarse SRAM, u_coarse.u_level*         4            ce of the cycle                             1 macro each
Tile lane, g_lane[n].u_lane_gate       2 a tile     smoothing (register of cps_tile_ctrl)       996, 984
Tile restriction, u_restrict_gate      1 a tile     restricting (register of cps_tile_ctrl)     1,063
Tile prolongation, u_prolong_gate      1 a tile     prolonging, a PROLONG command in the port   2,240
                                                    register, a seam message in the halo port
                                                    registers, one cycle after reset
Coarse levels, u_coarse_gate           1            wait_coarse (register of cps_vseq)          about 10,000
Top lane, u_coarse.u_lane_gate         1            lane_busy (register of cps_coarse_ctrl,     797
                                                    set on a SMOOTH command, cleared in its
                                                    last state)
Halo relay, u_halo_gate                1            wait_tiles (register of cps_vseq)           about 400
Loader, u_loader_gate                  1            sequencer state S_LOAD                      about 180
Phase integrator, u_phase_gate         1            sequencer state S_EMIT                      about 640
Register gates (synthesis)             447 a tile,  the load enable of the registers, with      5,394 a tile,
                                       509 top      the synchronous reset where there is one    7,858 top
=====================================  ===========  ==========================================  ===============

Every enable is known in the cycle before the edge that it gates: it comes
from registers through at most a few gates, or, for the SRAMs, is the ce that
already drives the macro's ce_in in that cycle. The unit gates open in reset,
so that the registers behind them are cleared, and the SRAM gates stay shut,
because the macros have no reset. The read data of an SRAM then hold between
accesses, and every reader takes them only in the cycle after its access. The
V-cycle sequencer, the tile controller, the ring's clock domain and the reset
synchronizers run free. The ring's registers keep their multiplexers too, so
that its crossings stay as they were.

The prolongation gate leaves pr_valid out of its enable, because that input
arrives 670 ps after the mean register clock (budget version 2), after the
gate's required time. The top sends prolongation beats only after the tile's
PROLONG command, whose port register opens the gate: the first beat comes two
cycles after the gate opens.

3.2 Width of a register gate
----------------------------

An ICGx1 draws about 1.4 times the clock pin energy of one SDFH flop in every
cycle (typical Liberty), so a gate pays for itself from about two bits at a
90% idle fraction. Every gate is also a sink of the tree above it and the
root of a small tree of its own, which deepens the tree and spreads its
arrivals. The table below compares the two widths that were built.

==========================  ===============  ===============
Figure                      4 bits or more   16 bits or more
==========================  ===============  ===============
Gates, tile                 996              447
Bits gated, tile            5,457            5,394
Gates, top                  1,401            509
Bits gated, top             8,166            7,858
Top setup after the tree    -80.4 ps         +3.3 ps
Top clock buffers           1,831            see section 4
==========================  ===============  ===============

Sixteen bits keep 99% of the tile's gated bits and 96% of the top's with a
half and a third of the gates, so synthesis gates load enables of sixteen
bits or more. Enables of fewer bits (82 bits in a tile, 368 at the top) keep
their multiplexers.

3.3 Expected savings
--------------------

The savings expected from the figures of sections 1 and 2 are given below.
An SRAM gate saves the macro's internal power (2.69 mW) in the cycles without
ce. A unit gate saves the clock pin power of its registers (about 1.2 uW each)
in the cycles in which it is shut.

=================================  ==========  =====================================
Measure                            Saving      Basis
=================================  ==========  =====================================
Bank gates, a tile                 19.3 mW     8 x 2.69 mW x (1 - 0.103)
Lane, restriction, prolongation    4.1 mW      2.06, 1.12 and 0.91 mW, open 8.7%,
gates, a tile                                  4.4% and 7.0% of the cycles
Coarse SRAM gates                  9.15 mW     2.69 mW x (0.813 + 0.813 + 0.865 +
                                               0.910)
Unit gates of the top              about 6 mW  coarse gate open about 60% of the
                                               cycles, the others below 30%
=================================  ==========  =====================================

SRAM gating alone would bring a tile to 37.1 mW and the whole design to
201.1 mW, so the targets of 36.0 and 185.0 mW need the unit and register
gates too. With all the measures a tile is expected at about 33 mW and the
whole design at about 178 mW, before the cost of the deeper clock trees,
which section 4 gives as measured.

3.4 Cost in timing, area and scan
---------------------------------

A gate's clock arrives ahead of the registers behind it by the tree below
the gate, so its enable has that much less of the period. The costs are
listed below.

=========================  ===============================================================
Cost                       Figure and handling
=========================  ===============================================================
SRAM gate's lead           about 124 ps in a tile; the bank ce paths keep 110 to 198 ps at
                           SS after global route
Unit gate's lead           up to 262 ps (u_prolong_gate, 2,240 registers behind it); its
                           enable comes straight from a register
Inferred gate's lead       60 to 120 ps; the enables that carry the tile's synchronous
                           reset come from the tile's reset register, not the port
Deeper tree                mean insertion 285.6 to 359.5 ps in the tile, so more of each
                           clock path takes the 5% derate
Area                       about 460 ICGx1 (0.263 um² each) a tile and 520 at the top,
                           against the hold multiplexers that they replace; synthesized
                           cells 46,607 to 41,421 a tile
Scan                       every ICG's SE on scan_en (held by the floorplan check), so
                           every gated register shifts; capture runs with the functional
                           enables; no register leaves a chain
=========================  ===============================================================



4 Results
=========

Both levels were built again from the RTL of release 1.2 on the floorplans of
release 1.1 and signed off (runs 019 and 130), and built once more with the
flat margins of run 206 by a clean ``make signoff`` (runs 020 and 131), which
is the release. The power of each part on the workload at TT, from the
sign-off power group of runs 020 and 131, is given below against release
1.1. Runs 019 and 130 drew 31.09 and 167.32 mW.

=================================  ==========  ==========  ==========  ==========
Part                               Tile 1.1    Tile 1.2    Top 1.1     Top 1.2
=================================  ==========  ==========  ==========  ==========
SRAMs, fixed                       24.00       24.00       25.00       25.00
SRAMs, Liberty energy              22.62       3.27        11.57       2.25
Flops                              6.23        1.65        14.78       6.64
Clock gates                        0.003       0.023       none        0.43
Buffers and inverters              3.25        1.88        8.60        7.42
of which clock tree                2.86        1.52        6.55        5.73
Other logic                        0.32        0.28        1.81        1.30
Own power                          56.42       31.09       61.76       43.04
With the four tiles                                        287.45      167.41
Workload energy (nJ)               13,660      7,528       69,592      40,531
=================================  ==========  ==========  ==========  ==========

The tile draws 31.09 mW against the target of 36.0 mW, and the top with its
tiles 167.41 mW against 185.0 mW. The SRAM gates gave 19.4 mW a tile and
9.3 mW at the top, as section 3.3 expected. The flops of a tile fell by
4.6 mW and those of the top by 8.1 mW. 93.2% of the tile's flops and 96.9% of
the top's sit behind a gate.

The static drop check under the tile placements draws these powers cell by
cell. The timer that it read before clocks every register and SRAM in every
cycle, because it does not see the gates' enables, so it drew 49.47 mW a tile
and 66.38 mW for the top's own cells. On the sign-off load the level-3 SRAM
draws 2.37 mW, where the timer drew 4.82 mW, and reads 1.091% at the worst
point of its supply pins against 2.113% before and the top's 2.0%
(:doc:`floorplan`, section 8.11).

Release 1.3 builds both levels again on a denser supply grid, with the same
RTL and gates (runs 021 and 132). The power of each part is listed below
against release 1.2, from the sign-off power group of those runs.

=================================  ==========  ==========  ==========  ==========
Part                               Tile 1.2    Tile 1.3    Top 1.2     Top 1.3
=================================  ==========  ==========  ==========  ==========
SRAMs, fixed                       24.00       24.00       25.00       25.00
SRAMs, Liberty energy              3.27        3.27        2.25        2.24
Flops                              1.65        1.65        6.64        6.62
Clock gates                        0.023       0.023       0.43        0.43
Buffers and inverters              1.88        1.59        7.42        7.61
of which clock tree                1.52        1.27        5.73        5.63
Other logic                        0.28        0.28        1.30        1.28
Own power                          31.09       30.81       43.04       43.18
With the four tiles                                        167.41      166.42
Workload energy (nJ)               7,528       7,459       40,531      40,289
=================================  ==========  ==========  ==========  ==========

The tile's clock tree draws 0.25 mW less on the new placement, and the top's
buffers and inverters 0.19 mW more, among them the 670 drivers of tile
inputs that its ECO stage sized up. The grid is described in
:doc:`floorplan`, section 8.12. The drop check under the tile placements
reads 0.980% in all and 0.705% in the top's grid on these powers.

The clock trees are deeper, as the figures below show. Each gate is a sink
of the tree above and the root of its own, and the deeper trees spend more of
the 5% derate, which took setup at SS from +23.3 to +6.2 ps in the tile and
from +20.5 to +1.3 ps at the top in runs 019 and 130. With the flat margins
the release has +13.5 ps in the tile and +17.8 ps at the top (runs 020 and
131).

=================================  ==========  ==========  ==========  ==========
Tree                               Tile 1.1    Tile 1.2    Top 1.1     Top 1.2
=================================  ==========  ==========  ==========  ==========
Clock gates                        7           466         none        518
Clock-tree buffers                 304         846         383         1,137
Insertion delay, mean (SS)         247.6 ps    293.2 ps    508.5 ps    585.4 ps
Skew (sign-off)                    17.5 ps     17.8 ps     27.3 ps     79.3 ps
Hold buffers                       2,792       4,348       2,432       5,416
=================================  ==========  ==========  ==========  ==========

The clock-gating checks of every gate's enable, worst first, are written by
the final stage report of each level (``gate_setup.txt`` at SS and
``gate_hold.txt`` at FF, in the flow's extraction). The worst of the signed-off
layouts are given below. The sign-off command's slack check, which times the
same checks, passed at SS and FF in both modes at both levels.

=====  ==========================================  ==================================
Level  Setup at SS, worst first                    Hold at FF, worst first
=====  ==========================================  ==================================
tile   clockgate$_422 +24.2 ps, $_420 +24.7 ps,    clockgate$_426 +66.4 ps,
       $_421 +24.9 ps                              $_424 +66.6 ps, $_425 +66.8 ps
top    clockgate$_509 +16.7 ps, $_24 +38.1 ps,     clockgate$_23 +69.7 ps,
       $_25 +38.7 ps                               $_24 +74.2 ps, $_25 +74.9 ps
=====  ==========================================  ==================================
