==============================================
Run 205: flat timing of the release 1.2 levels
==============================================

Both levels of release 1.2 were timed flat (``make flat-timing``), with the
top's and the tile's SPEF, in both modes at both corners, and every tile port
held to budget version 2. The first layouts (runs 019 and 130 before their
last changes) left two port bits over budget:

.. code-block:: text

   FLAT FAIL func_slow: setup 2.0 ps, 1 port bits over budget
   u_tile_nw    pr_data[3]     pr_   input   670   227.9   435.7   663.6   234.3   -6.4
   FLAT FAIL shift_slow: setup 192.9 ps, 1 port bits over budget
   u_tile_ne    scan_out[2]    scan  output  4860  4894.0  200.6  5094.6   -15.4  4909.4

The pr\_ bit misses inside the tile. In the flat clock the gated tile's
registers sit about 570 ps from the root, so its capture registers take more
of the 5% derate than in the tile's own sign-off, where the path meets. The
scan_out bit misses outside it, on the top's 700 um path from u_tile_ne to
the pins, which functional mode waives and no repair saw. The tile's routed
repair then aimed at 20 ps of setup, and the top's ECO stage put the
chain-output buffers in SLVT and slowed three cells for a hold miss that its
repair left. On the signed-off layouts the results are given below.

=========  ======  ===========  ==========  ===============
Mode       Corner  Setup (ps)   Hold (ps)   Port bits over
=========  ======  ===========  ==========  ===============
func       SS      +2.0         +4.7        1
func       FF      +183.6       -0.6        0
shift      SS      +293.0       +4.7        0
shift      FF      +557.9       -0.6        0
=========  ======  ===========  ==========  ===============

.. code-block:: text

   u_tile_sw    pr_data[24]    pr_   input   670   225.5   445.4   666.2   224.6   -3.8
   u_phase.fill[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  427.3  426.7   -0.6 (VIOLATED)

The shift bit is cleared. One pr\_ bit stays 3.8 ps over its inside budget,
now in u_tile_sw, and the path from the ph_ready port to u_phase.fill[3]
misses hold by 0.6 ps at FF in the flat: the top's own timing gives it
+3.4 ps, against a reference clock 4 ps later in the flat. Both stay open in
tb/pending after two attempts. Release 1.1 had no bit over budget and flat
setup of +17.3 ps.
