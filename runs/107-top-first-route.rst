===================================================
Run 107: first clock tree, route and GDS of the top
===================================================

Run 107 took the placement of run 106 (third step) through the clock tree,
global and detailed routing, fill and the GDS merge, on the same tile views.
Detailed routing was started although 1,388 tracks stood over the adjusted
capacity after global routing, because no gcell edge was short of tracks and
the run was meant to show whether the router could close the channel mouth.
It could. Timing is at SS for setup and FF for hold.

Cause
=====

The SRAM clock pins were held off the tree builder and hung on the nearest
register leaf afterwards (7.6 to 12.9 um from its driver). The tree took 422
buffers for 14,657 sinks, with the tile clock pins 250 ps earlier than the
registers, as their views ask::

    [INFO CTS-0901]  Latency 275.1 - 534.7 ps, skew 259.6 ps, largest slew at a register 39.1 ps
    [WARNING CTS-0928] By the timer the registers of clk lie 94.7 ps apart

The repair after the tree failed at first with a worst slack of -231 ps. The
SDC is read again after the tree, and scan_en is freed so that shift paths
keep their hold repair. Its setup to 15,000 scan flops could not fit in the
500 ps port budget, and the repair spent itself on those ends::

    [INFO RSZ-0094] Found 14856 endpoints with setup violations.
    final | ... | -400.054 | -739866.4 | 12676 | u_ring.u_chain.cfg_nu1\[2\]$_DFFE_PP_/SE
    [INFO RSZ-9960] The target was taken to be out of reach

The repair at global route then inserted 19,346 buffers, on nets that run
into or over the tiles, for edges that no limit asks for. The cell count rose
from 70,870 to 89,007::

    [INFO RSZ-9972] Found 15150 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 19346 buffers in 16914 nets.

Fix
===

- After the tree, setup from scan_en is waived in the flow. Shift mode times
  it at 10 ns, and hold stays repaired. With that the repair met setup.
- The global route stage repairs nothing (SKIP_INCREMENTAL_REPAIR). Timing
  is repaired once after detailed routing, on extracted wires (run 108).

The results are compared below.

=====================================  ========  =========  ==========  ======
Step                                   WNS (ps)  Hold (ps)  Violations  Cells
=====================================  ========  =========  ==========  ======
Tree, scan_en free                     -231.3    +8.7       not run     70,870
Tree, scan_en setup waived             +3.8      +10.0      not run     70,870
Detailed route, extracted              +21.3     +3.6       0           89,007
=====================================  ========  =========  ==========  ======

Detailed routing took 42 s and six rounds (7,858, 2,064, 938, 206, 125 and
0 violations). The merged GDS holds one cps_tile cell, placed four times.

Open
====

DRC and LVS were not run. The stage figures of this run were measured on
estimated wires up to global routing and on the flow's extraction at the end.
