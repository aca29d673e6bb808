============================================================
Run 133: top of release 1.3.1, configuration ring mended
============================================================

Simulation of release 1.3 at the ports of cps_top showed four faults in the
configuration ring (review rows J1 to J4): configuration pending read 0 while
a set waited in the core, every read sent the set again, the first status
read after a ring reset showed zeros, and the status crossing's source
reloaded its held word during a core reset while the ring end could still
capture it. The RTL of cps_ring, cps_ring_chain and cps_cdc_send is mended,
and the tile of run 022 is placed four times as before. The top was laid out
again from synthesis with the flow, floorplan and grid of run 132.

Each fault has a directed test that fails on the RTL of release 1.3 and
passes on this RTL and on the routed netlists of this run
(:doc:`../doc/verification`, sections 14 to 16):

.. code-block:: text

   RING-PENDING PASS: 48 reads 2 to 20 ring periods after a write, 30 of them 8 to 11; pending 0 in 0 (0 of them 8 to 11)
   RING-REREAD PASS: 25 sets (12 written at a boundary, one at power-up), rule right 25, wrong 0, undecided 0; ...
   RING-RESET-STATUS PASS: 24 ring resets, 72 reads, 0 wrong (0 of them the first after a reset)
   STATUS-HOLD PASS
   TILE-EARLY-BEAT PASS: 3 runs

Sign-off
========

The first whole run passed every check but the record check, whose wire
length is 8.7% under the figure recorded for release 1.3.

.. code-block:: text

   PASS  ir           2 of 2 items passed
         drop/VDD 1.2013 % (at most 2), 8.41 mV at u_tile_nw (130.407, 171.363)
         drop/VSS 1.081 % (at most 2), 7.57 mV at u_tile_se (400.881, 53.457)
   PASS  slack        36 of 36 items passed
   FAIL  record       20 of 21 items passed, 0 s
         fail wire_length_um: 8.461e+05, recorded as 9.2636e+05 (within 1.85e+04)
   SIGNOFF FAIL cps_top (not signed off): 29 passed; failed: record

Both levels' figures were then recorded with ``--record`` on the same
layouts, by the routing, slack, power, size, placement and exceptions checks,
in commit 27c6f1a.

Release
=======

A clean ``make signoff`` of commit 27c6f1a in a fresh clone with an empty
build folder ran in one invocation of 124 minutes (7,461 s) and exited 0. Its
DEFs of both levels are identical to the working build's, and every figure
above came out the same. Continuous integration (``.ci/run`` with an empty
HOME) passed at the same commit in 853 s, on the same host at the same time.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cps_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 4217 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   TILE-FEED-IR PASS: 0.951% in all (at most 3%), 0.669% in the top's grid (at most 2%), worst at u_tile_se VDD
   FLAT PASS func_fast
   FLAT PASS func_slow
   FLAT PASS shift_fast
   FLAT PASS shift_slow
   TARGETS PASS

``make handoff`` then ran in the same clone at commit 27c6f1a in 31 minutes
(1,836 s) and exited 0. Its manifest names runs 022 and 133, and no file is
marked dirty.

.. code-block:: text

   SDC-TIMING PASS: 24 figures within 1 ps of sign-off, same worst paths

The top against release 1.3 (run 132) is given below.

================================  ==============  ==============
Figure                            Run 132         Run 133
================================  ==============  ==============
static drop, VDD (sign-off)       1.20%           1.20%
static drop, VSS (sign-off)       1.07%           1.08%
power_mw, with the four tiles     166.42          166.85
own power                         43.18           42.97
workload_energy_nj                40,289          40,395
setup, SS                         +13.6 ps        +12.0 ps
hold, FF                          +10.2 ps        +9.8 ps
scan shift setup, SS              +124.9 ps       +215.6 ps
skew (sign-off)                   44.4 ps         49.9 ps
insertion delay, mean (SS)        607.5 ps        583.0 ps
hold buffers                      5,876           6,211
placed cells                      56,676          56,519
SLVT share (placed)               12.3%           9.0%
gcell edges over capacity         170             1
synthesized cells                 41,357          42,116
wire length                       926,363 um      846,100 um
================================  ==============  ==============

The synthesized cells rose by 759. The mend adds a 43-bit compare of the
update against the ring-side configuration and a two-bit count to the ring;
where the rest comes from was not traced. The wire
length fell by 8.7% and the global route left one gcell edge over capacity,
against 170. Setup and hold at the top each have a little less in hand than in
release 1.3, and both are met. The skew rose from 44.4 to 49.9 ps on the new
placement, within the clocks check; its cause is that of review row H1.

The mutant check drew a new set, since the RTL changed. Its one new survivor,
92, inverts valid at the status end of the crossing, which the pending check
catches only with late synchronizers (``make check-ring-pending-late-bad``,
:doc:`../doc/verification`, section 14.5). The other four survivors are those
listed in :doc:`../doc/verification`, sections 8.1 and 13.4.

The drop under every tile placement (``make check-tile-feed-ir``) read 0.951%
in all and 0.669% in the top's grid, against 0.980% and 0.705% in release 1.3.

.. image:: img/cps_top_route.png

.. image:: img/cps_top_clock.png
