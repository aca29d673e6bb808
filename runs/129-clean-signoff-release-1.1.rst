====================================================
Run 129: clean make signoff of release 1.1 (eee1132)
====================================================

Commit eee1132 was cloned into a fresh folder beside the project's lock,
with an empty build folder, and ``make signoff`` ran once
(``/work/so-r13``, build under ``/var/cache``). It built release 1.0 (tile
and top), signed off the tile, applied the phase-offset ECO to the routed top
(synthesis of the patched RTL at 350 ps, cones, placement, the repair stage,
final stage and GDS), and signed off the ECO top beside the project's checks.
The invocation took 81 minutes (``real 80m56.7s``) and ended without an
error. The other checks of the ECO top (placement, size, structure, grid,
parasitics, electrical, crossings, corners, constrained, clocks, exceptions,
sdc, routing, power, macros, gatesim) passed too. The tile, top and ECO DEF
are the same bytes as those of the working build
(run 128) and, for the tile and the top, of an earlier clean clone of commit
6dc7892.

Sign-off of the tile
====================

.. code-block:: text

   SIGNOFF PASS cps_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup_slack_ns=0.023275 hold_slack_ns=0.009979 power_mw=56.422 mutants 90.0% / 85.0%

Sign-off of the ECO top
=======================

``signoff run signoff/cps_top_eco.toml`` (the locked limits, the common
settings of the top, the patched design, the ECO's views, and the frozen
table against release 1.0's routed DEF):

.. code-block:: text

   signoff 1.6d: cps_top_eco (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 246 s
           note: clock_tree: frozen.except allows 40 changes
   PASS  slack        36 of 36 items passed, 202 s
   PASS  equiv        6 of 6 items passed, 415 s
   PASS  bench        16 of 16 items passed, 180 s
   PASS  design       14 of 14 items passed, 228 s
   PASS  coverage     5 of 5 items passed, 631 s
   PASS  mutants      2 of 2 items passed, 1774 s
   PASS  rtl          7 of 7 items passed, 2121 s
   PASS  lvs          7 of 7 items passed, 994 s
   PASS  drc          3 of 3 items passed, 2654 s
   OPEN  ir           0 of 2 items passed, 1036 s
           fail drop/VDD: 5.8786 % (at most 2), 41.1 mV at u_tile_ne (671.361, 51.141) [open: tool: ...]
           fail drop/VSS: 5.9347 % (at most 2), 41.5 mV at u_tile_se (400.881, 50.757) [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN cps_top_eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults
   figures: setup_slack_ns=0.020463 hold_slack_ns=0.012514 power_mw=287.45 cells_added=1303
            cells_moved=0 cells_removed=0 nets_rerouted=3219 synth_cells=51618 wire_length_um=828562

The ECO's own reports in this run:

.. code-block:: text

   changed_registers 320
   rewired_registers 320
   rewired_pins 169
   new_registers 40
   copied_gates 310
   buffers 55
   dead_gates 95
   routed  setup    17.3 ps (SS)  tns       0.0 ps  hold    12.7 ps (FF)  slew violations 0

Before and after
================

======================================  ==================  ==================
Figure                                  Release 1.0         Release 1.1 (ECO)
                                        (run 123)           (run 129)
======================================  ==================  ==================
Cells added by the ECO                  -                   1,303 (40 flops)
Cells moved, removed                    -                   0, 0
Nets rerouted                           -                   3,219
Setup at SS, top's sign-off             +23.1 ps            +20.5 ps
Hold at FF, top's sign-off              +12.5 ps            +12.5 ps
Setup at SS, flat func                  +15.9 ps            +17.3 ps
Hold at FF, flat func                   +8.6 ps             +8.6 ps
Setup at SS, flat shift                 +221.9 ps           +218.7 ps
Power on the workload at TT             287.35 mW           287.45 mW
SLVT share of the top's cells           13.1%               13.8%
Core chains 0 to 3                      2,877 each          2,884, 2,890,
                                                            2,877, 2,877
Ring chain 4                            200                 220
Drop, own check under the tiles         1.366%              1.366%
======================================  ==================  ==================

The project's checks
====================

Each ran in ``make signoff`` on the ECO top and on its bad input:

.. code-block:: text

   FLAT PASS func_fast / func_slow / shift_fast / shift_slow   (0 port bits over budget in each)
   TARGETS PASS                                               (bad top: channel and pin-side FAILs)
   TILE-FEED-IR PASS: 1.366% in all (at most 3%), 0.738% in the top's grid (at most 2%), worst at u_tile_se VDD
   TILE-FEED-IR FAIL: 16.179% in all ... (bad input, ten times the tile's power)
   RESET-X PASS (release RTL and ECO netlist; each bad input FAILs)
   COARSE-MEAN PASS (bad patches FAIL)
   pass_running proof: EQUIVALENT (exit 0); two bad patches NOT-EQUIVALENT
   SCAN-SHIFT PASS: 21 chains, 9078 shift edges at 10.0 ns   (ECO netlist; bad chain FAILs)
   SCAN-FUNCTIONAL PASS: 60843 cycles, 614629 scan_in toggles, 12288 phase words compared (4096 non-zero), 0 errors
   patched bench on three bad RTL patches: BENCH FAIL in each shared run

The layout picture of the ECO top is ``img/cps_top_eco_route.png``.

Hand-off of the ECO top
=======================

In the same clone, ``make handoff HANDOFF_RUNS="cps_top=129"`` then built the
views of the tile and of the ECO top. Its first two calls stopped on faults
of the hand-off's own rules, which were mended and pulled into the clone
(commits 755ed5e, the SDC path of the bad-input check, and c998ee0, whose
flat timing had read the release's top netlist and SPEF instead of the
ECO's); the views already made stayed, and the flat timing and manifest were
made again. The manifest names the ECO top's DEF by its checksum with
``SIGNOFF OPEN in build/signoff/cps_top_eco_full/report.json, on this GDS``.

.. code-block:: text

   SDC-TIMING PASS: 24 figures within 1 ps of sign-off, same worst paths
   cps_top func slow setup  sign-off 20.463  OpenROAD 20.463  router 19.949
   cps_top func fast hold   sign-off 12.514  OpenROAD 12.514  router 12.500

   Mode, corner  Setup WNS  Hold WNS  Bits over v1  Bits over v2
   func, slow    17.3       18.9      4             0
   func, fast    180.8      8.6       0             0
   shift, slow   218.7      18.9      32            0
   shift, fast   519.7      8.6       0             0
