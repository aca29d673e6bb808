==============================================================
Run 128: ECO with a cheaper cone, a repair on its extraction
==============================================================

Run 125 left the phase-offset ECO 191.6 ps short of setup at SS on the
FIFO's write side. This run found why, changed the cone script, the patched
netlist's synthesis period and the stage that follows the ECO's routing, and
built the ECO again in the working build from release 1.0 as ``make``
rebuilt it (tile and top DEF the same bytes as a clean clone's build of
commit 6dc7892). Figures are the flow's own extraction at SS and FF; the
sign-off figures of the same layout are in run 129.

Cause
=====

For each changed FIFO register the cone script looked for an input of the
kept mux gate whose substitution gives the new next state, and took the
first net of the patched netlist that did. Because the mux passes its data
input only when its entry is written, the patched netlist's whole register
input (write decode, mux and sum) also qualified, and it was often found
first. Its copy put the release's write decode, a copied NOR2xp33 and AO331
in front of the kept AO32, which is the path that missed by 191.6 ps.

Changes
=======

- ``eco/eco_cones.py`` weighs every qualifying substitution by the gates its
  copy would add (its cone down to nets the layout already has) and takes
  the cheapest. The sum bits now enter the kept mux gates directly.
- The relaxation that places the copied gates now also counts the kept gates
  that read the new nets, so the cones sit between their sources and loads.
- The script iterates its candidate nets in name order and runs with a
  fixed hash seed. A second build of the same inputs had given another cone
  (316 copied gates against 310) and a layout 66 ps worse, because Python's
  set order differs from run to run.
- The patched netlist is synthesized at 350 ps instead of 450 ps.
- ``eco/eco_repair.tcl`` (``make eco-repair``) follows the ECO's routing: it
  extracts the routed ECO, times it as the final stage does, repairs setup and
  hold with the release's cells held unchanged and unmoved, routes the nets
  whose pins changed, fills, and extracts again. If a release path still
  misses, a round of same-footprint threshold swaps of the release's
  combinational cells follows; this round did not run here, because setup
  was met, and it has not been exercised on a layout.

Trials
======

======================================  ===========  =========  ============  ==========  ====================
Variant                                 Copied       ECO cells  Setup SS      Setup SS    Routing
                                        gates,       at the     before the    after the
                                        buffers      end        repair stage  repair
======================================  ===========  =========  ============  ==========  ====================
450 ps, first qualifying net (run 125   604, 121     1,175      not run       not run     1,601 markers at
script, this build)                                                                       pass 11, stopped
450 ps, cheapest substitution           396, 76      1,748      -99.4 ps      -29.5 ps    clean
450 ps, cheapest, placed toward loads   396, 76      1,216      -194.0 ps     -54.9 ps    clean
350 ps, cheapest, placed toward loads   310, 55      1,303      -92.5 ps      +17.3 ps    clean
(taken)
350 ps, same, other set order           316, 55      786        -110.4 ps     -48.7 ps    clean
======================================  ===========  =========  ============  ==========  ====================

In the 450 ps variants the worst path ran from u_phase.prod_high through a
ripple of seven copied full adders, with a buffer after each carry. In the
variant that came out at -48.7 ps the worst path was a release path,
u_vseq.phase_scale[1] to u_phase.prod_low[65]: its net _050678_ (an FAx1 sum
output with one load) had been rerouted by the ECO's detailed routing from a
short M2/M3 wire into a detour up to M5, giving 222 ps of slew. The repair,
with the release's cells untouched, could not mend it; the threshold-swap
round was added for this case.

The taken variant
=================

Its stage reports (``build/eco/cones/cones.txt``, ``5_eco_layout.txt``,
``5_eco_repair.txt`` and the final stage's timing summary):

.. code-block:: text

   changed_registers 320
   rewired_registers 320
   rewired_pins 169
   new_registers 40
   copied_gates 310
   buffers 55
   dead_gates 95
   new instances 405
   after placement: setup -585.0 ps (SS), hold 12.3 ps (FF)
   after repair: setup -8.0 ps (SS), hold 12.3 ps (FF), 1021 new instances
   nets with new wiring 2029
   detailed route: 0 violations
   before  setup   -92.5 ps (SS)  tns   -1432.9 ps  hold    12.7 ps (FF)  slew violations 1
   ECO cells after repair 1303
   nets with new wiring 812
   detailed route: 0 violations
   routed  setup    17.3 ps (SS)  tns       0.0 ps  hold    12.7 ps (FF)  slew violations 0
   setup wns ps (SS)            17.3
   hold wns ps (FF)             12.7

A build of the same commit's stage under another folder gave a DEF of the
same bytes, so the stage repeats at four threads.

The project's checks of this layout (``make signoff-checks``) all passed,
and each failed on its bad input: flat timing PASS in func and shift at both
corners with 0 port bits over budget (func setup +17.3 ps at SS, hold +8.6 ps
at FF), targets, the four-state reset check of the release RTL and of the
ECO netlist, the level-3 mean, the pass_running proof, the ECO's scan shift
(21 chains, 9,078 shift edges), its functional-scan run (12,288 phase words,
0 errors) and the patched bench on three bad RTL patches. The top's chains
through the ECO netlist are 2,884, 2,890, 2,877, 2,877 and 220 flops.

Whole sign-off run in the working build
=======================================

The same layout was given to the sign-off command as a whole, from a copy of
``signoff/cps_top_eco.toml`` whose paths named the stage's folder (the
folder's name, eco350, is the run's name below). The tile had no sign-off
run of its own in this build, so the levels item failed, the tiles were
counted at no power (61.764 mW is the top's own logic and SRAMs), and no
figures of the ECO top were recorded yet:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 240 s
           note: clock_tree: frozen.except allows 40 changes
   PASS  design       14 of 14 items passed, 182 s
   PASS  bench        16 of 16 items passed, 430 s
   PASS  slack        36 of 36 items passed, 456 s
   PASS  equiv        6 of 6 items passed, 625 s
   PASS  gatesim      24 of 24 items passed, 1010 s
   PASS  lvs          7 of 7 items passed, 1103 s
   PASS  routing      6 of 6 items passed, 1129 s
   PASS  ir           2 of 2 items passed, 1273 s
   PASS  rtl          7 of 7 items passed, 2354 s
   PASS  mutants      2 of 2 items passed, 2373 s
   PASS  drc          3 of 3 items passed, 3293 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail cps_tile: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        6 of 6 items passed, 0 s
   goals cells_added pass 1303 (at most 1400)
   goals cells_moved pass 0 (at most 0)
   goals nets_rerouted pass 3219 (at most 3500)
   record run error runs/signoff.csv has no row for eco350
   figures: setup_slack_ns=0.020463 hold_slack_ns=0.012514 synth_cells=51618 cell_area_um2=9377.7
            wire_length_um=8.2856e+05 timed_endpoints=50530 excepted_endpoints=358

The other checks (lock, placement, size, structure, grid, crossings,
parasitics, electrical, corners, coverage, macros, constrained, clocks,
exceptions, sdc, power) passed as well. The equivalence check, which had
found no verdict in 25 minutes on run 125's layout, proved this one in about
eight minutes.
