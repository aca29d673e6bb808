================================================
Run 125: phase-offset ECO on the routed top
================================================

Release 1.1 adds PHASE_OFFSET in REG3 (:doc:`../doc/interface`, sections 3
and 4). The RTL, model and bench change is ``eco/phase_offset.patch``, which
``make`` applies to a copy in ``build/eco/src``. The ECO stage (``make
eco-layout``, ``eco/eco.mk``) starts from the routed top of release 1.0 as
``make`` rebuilds it (``6_final.odb``), synthesizes the patched RTL, brings
the changed registers' fan-in cones into the database with
``eco/eco_cones.py``, places the new cells with every start cell locked,
repairs only the new cells, routes the changed nets, fills and writes the
database. The tiles are not touched.

Finding the changed registers
=============================

A structural comparison of the two synthesized netlists is useless here:
synthesis rebuilt the whole top differently, and 9,541 of 13,554 register and
macro inputs differed in structure. ``eco_cones.py`` therefore simulates the
routed release netlist and the patched netlist on the same 256 random values
of every register output, input port and macro output, and compares the
functions. Exactly the intended registers differ: the 40 new flops (REG3's
ring-side field, both ends of the wider crossing and the applied offset) and
the registers that read the offset.

Where the adder goes
====================

Three places were tried on the routed top. The placement estimates below are
after the ECO's own repair of the new cells.

===========================  ==========  =========  ==============  ===========================
Offset added                 Changed     New cells  Setup at SS     Routing
                             registers              (estimate)
===========================  ==========  =========  ==============  ===========================
behind the FIFO, into        40          279        -1,970 ps       clean, 1 minute
ph_data (first patch)                               (no repair)
behind the FIFO, prefix      40          831        -578 ps         clean
adder in the RTL                                    (no repair)
as a row of the high         40          1,416      -8 ps           did not converge
product (prod_high)
as a third term of the wrap  319         1,133      -8.2 ps         93 violations left
sum (taken, review P6)
===========================  ==========  =========  ==============  ===========================

Behind the FIFO the adder follows the read pointer's select lines, which
reach the read mux about 620 ps after the clock in the routed top, and the
release merges the ph_ready load enable into the same gates, so the whole
read mux had to be copied. The wrap-sum term keeps the FIFO's write muxes:
271 of the 319 changed FIFO registers keep their old mux gate, which is
rewired to the new sum bit (283 pins), and only 48 get a copied mux. The
patched netlist was synthesized at 450 ps, because at 1,000 ps synthesis
maps the new term as ripple chains that missed by about 1 ns once placed.

The ECO
=======

The figures of the taken variant are listed below (``build/eco/cones/
cones.txt`` and the stage's report).

.. code-block:: text

   changed_registers 319
   rewired_registers 271
   rewired_pins 283
   new_registers 40
   copied_gates 556
   buffers 120
   dead_gates 146
   after placement: setup -980.6 ps (SS), hold 12.3 ps (FF)
   after repair: setup -8.2 ps (SS), hold 12.3 ps (FF), 1133 new instances
   nets with new wiring 2310
   detailed route: 93 violations
   after mending: 96 violations

The sign-off command's frozen check measured the ECO against the release's
routed DEF as below.

=========================  ===========  =====================
Figure                     Release 1.0  ECO (goal)
=========================  ===========  =====================
cells_added                             1,133 (at most 1,400)
cells_moved                             0 (0)
cells_removed                           0
nets_rerouted                           3,518 (at most 3,500)
setup at SS, estimate      +23.1 ps     -8.2 ps
hold at FF, estimate       +12.5 ps     +12.3 ps
routing violations         0            96
scan chain lengths         4 x 2,877,   2,884, 2,890, 2,877,
                           200          2,877, 220
=========================  ===========  =====================

The release's slacks are sign-off's (run 123); the ECO's are the stage's
placement estimates after its repair, because the ECO top was never
extracted. Power on the workload was not measured.

The 146 gates of the old wrap sum that nothing reads any more stay in place,
because the sign-off command's frozen check counts a removed start cell as a
placement change (a trial with one gate removed failed it), and the ECO's
exceptions may name only the new sinks. They hold no load but still switch
with their inputs.

The new flops are scan flops on the chain of their own clock, each inserted
after a flop of the same module and never as a new last flop. The chains
traced through the ECO netlist (``eco/scan_chains.py``):

=====  =======  =====  ===========================================
Chain  Release  ECO    New flops
=====  =======  =====  ===========================================
0      2,877    2,884  7 of u_ring.u_cfg_receive.data[42:33]
1      2,877    2,890  3 of data[42:33], 10 of u_vseq.phase_offset
2      2,877    2,877
3      2,877    2,877
4      200      220    cfg_offset[9:0] and u_cfg_send.hold[42:33]
=====  =======  =====  ===========================================

Routing did not close. The new and repair cells crowd the phase unit at
(268, 80) and (271, 105), where the router reports more nets than tracks.
One call of the router and its own mending left 96 violations, and the
extraction of the final stage then refuses the layout (``RCX-0577: 139 faults
of the layout; no parasitics are kept``), so ``make eco-final`` stops and no
ECO GDS, SPEF or sign-off exists. Runs with wider padding (two sites each
side) or without the buffers on the reused nets were worse.

Checks of the ECO netlist
=========================

The routed ECO netlist and DEF, as the final stage wrote them before its
extraction stopped, were given to the sign-off command's logic checks
(``--only frozen,equiv,structure,crossings``):

.. code-block:: text

   PASS  structure    6 of 6 items passed, 56 s
   PASS  crossings    7 of 7 items passed, 126 s
   PASS  frozen       7 of 7 items passed, 176 s
           note: clock_tree: frozen.except allows 40 changes
   FAIL  equiv        fail registers: 6 of 11748 registers' next states differ from the synthesised netlist:
                      u_phase.fifo[176], u_phase.fifo[213], u_phase.fifo[219], u_phase.fifo[221], u_phase.fifo[276] and 1 more

Six FIFO bits were rewired to a net that matched the new sum bit on all 256
random patterns of the cone script without being equal to it, and one
changed FIFO register was not seen as changed at all. With 4,096 patterns
(commit 425e841) the script finds 320 changed registers and rewires all of
them, 283 pins in all, with 603 copied gates and 113 dead ones; that netlist
has not been laid out or checked again.

The patched design's function checks (``--only lock,design,bench,coverage,
mutants``) first failed because the bench read the release's vectors
folder, which lacks the offset scenarios; the patched bench now takes the
copy's folder by ``+vectors``. The design check fails on the number of runs:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 18 runs (at most 12)

The twelve runs of release 1.0 and the six offset runs are separate runs,
and the sign-off command allows twelve. Chaining the offset runs behind the
ring run failed at the first offset test, because the ring run leaves a
configuration that the offset tests do not clear.

Second layout, 4,096 patterns
=============================

The stage was run again in the working build with the cone script of commit
425e841 and the router's call bounded as in commit 9d38b20. Every changed
register now keeps its old mux gate, and the layout routed clean:

.. code-block:: text

   changed_registers 320
   rewired_registers 320
   rewired_pins 284
   copied_gates 593
   buffers 111
   dead_gates 114
   after repair: setup -8.2 ps (SS), hold 12.3 ps (FF), 1148 new instances
   nets with new wiring 2242
   detailed route: 0 violations

The final stage then extracted it and wrote DEF, netlist, SPEF and GDS
(picture ``img/cps_top_eco_route.png``). The flow's own timing of the extracted layout (``build/eco/final``):

.. code-block:: text

   setup wns ps (SS)          -191.6
   setup tns ps (SS)         -7557.0
   hold wns ps (FF)             12.7
   hold wns ps (SS)             32.1

Forty endpoints miss setup, all on the FIFO's write side. The worst runs from
u_phase.write_ptr[0] through the release's write decode and its buffers
(arriving at 1,155 ps) into a copied NOR2xp33 with 170 ps of slew, an AO331
and a buffer to the kept AO32 of u_phase.fifo[7]. The ECO's repair ran on
placement estimates, which put it at -8.2 ps, and no repair on the routed
layout followed. The checks of this layout:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 46 s
   PASS  crossings    7 of 7 items passed, 110 s
   PASS  frozen       7 of 7 items passed, 142 s
   SCAN-SHIFT PASS: 21 chains, 9078 shift edges at 10.0 ns
   SCAN-SHIFT FAIL chain 4, first wrong bit 9 of the pattern (shift edge 3255): expected 0, got 1   (bad input)
   RESET-X PASS
   RESET-X FAIL: 202 unknown samples   (bad input)
   SCAN-FUNCTIONAL PASS: 60843 cycles, 614629 scan_in toggles, scan_en high 0 cycles, 12288 phase words compared (4096 non-zero), 0 errors
   SCAN-FUNCTIONAL FAIL: 45448 cycles, 458640 scan_in toggles, scan_en high 4 cycles, 1046 phase words compared (1046 non-zero), 22 errors   (bad input)

The patched design's function checks, with the bench reading the copy's
vectors:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 18 runs (at most 12)
   PASS  bench        22 of 22 items passed, 118 s
   PASS  coverage     5 of 5 items passed, 128 s

The mutant check drew mutants in the changed modules too (cps_phase,
cps_vseq, cps_ring_chain and cps_ring) and caught them, mostly with the
offset runs: 96.7% of all and 85% of control logic, with the four survivors
of release 1.0. The equivalence check of the second layout against the
patched netlist had not ended after 25 minutes, its ABC step still running,
when this record was written, so the second layout has no equivalence
verdict.

Not done
========

No whole sign-off run of the ECO top was made, and neither flat timing nor
``make handoff`` of it. The second layout misses setup by 191.6 ps in the
flow's extraction and needs a repair stage on the routed database. The dead
gates of the old wrap sum are not swept. The figures of the second layout
come from the working build, not from a clean ``make signoff``.
