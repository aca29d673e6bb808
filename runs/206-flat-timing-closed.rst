========================================================
Run 206: flat timing of release 1.2, third attempt, met
========================================================

Run 205 left two flat misses after two attempts: u_tile_sw pr_data[24] 3.8 ps
over its inside budget in functional mode at SS, and the path from the
ph_ready port to u_phase.fill[3] 0.6 ps short of hold at FF. This run is the
third attempt. Each layout below was timed flat with ``make flat-timing``, in
both modes at both corners, and the last is the one that the tile's run 020
and the top's run 131 sign off.

Cause of the pr\_ miss
======================

The tile alone, read with the flat's port budget, gave pr_data[24] +28.5 ps
of setup at SS and +32.2 ps of hold at FF. The flat read the same path 32 ps
tighter in setup: the top's tree puts about 560 ps ahead of the tile's
registers, and the 5% derates grow with it. Over all ports the flat read
inputs up to 41 ps tighter in setup at SS and 14 ps or more looser in hold at
FF than the tile alone.

The path held a chain of two BUFx2, a HB2xp67 and the port's HB2xp67, 121 ps
at SS, for a hold need of about 28 ps. The routed repair had first taken four
BUFx2 and a BUFx4, 70 ps of setup and 17 ps of hold, and then padded the
ends that met the hold margin narrowly (2,400 of them), which turned two of
those buffers into delay cells (:doc:`../tools/README`, section 4).

.. code-block:: text

   before the last hold repair   pr_data[3]: setup +69.8 ps (SS), hold +17.4 ps (FF)
   after it                      pr_data[3]: setup +26.8 ps (SS), hold +32.0 ps (FF)

Changes
=======

- Tile, routed repair: hold is repaired only where it misses the margin;
  hold buffers on input paths short of 45 ps of setup come out before it
  (``TILE_INPUT_SETUP_MARGIN``); cells of the paths left under 10 ps take the
  next faster flavor (``TILE_SETUP_FLOOR``), where the hold at their output
  stays at the margin. The repair left the restriction's 44-bit sum, a ripple
  of eighteen full adders, at -0.2 ps before this last step; 25 cells changed.
- Top, ECO stage: output port paths under 30 ps and any path under 5 ps take
  a faster flavor or the next larger cell, from the endpoint back, each kept
  where the endpoint gains and hold at the cell stays at the margin; hold
  left under the margin takes a delay buffer ahead of a pin of the hold path
  itself, where every path through it keeps 5 ps of setup; the ECO hold
  margin is 8 ps, since the flat's reference at the top's ports came 4 ps
  earlier than the top's own. The ports' own buffers keep their flavor.

Layouts
=======

=======================================  ===========  ==========  ===============
Layout                                   Flat setup   Flat hold   Port bits over
=======================================  ===========  ==========  ===============
run 205 (release 1.2 as recorded)        +2.0 ps      -0.6 ps     1
input hold buffers out under 45 ps,      +2.0 ps      met         3
least delay cell a missed end, top ECO
as above, without the narrow hold        -0.2 ps      +10.1 ps    0
padding or the least delay cells
and faster flavors on the tile's last    -0.04 ps     met         0
paths
and the top ECO's port and floor paths   +4.3 ps      +10.1 ps    0
=======================================  ===========  ==========  ===============

In the second layout no buffer came out of the pr\_ paths, which had 70 ps of
setup when the routed repair began; the hold repair's narrow padding then
took it, and pr\_ bits came out up to 14.8 ps over. The least-delay padding of
missed input ends was taken out again, so that one hold repair serves; kept
to the missed ends, it put in 61 hold buffers in all. "met" marks a hold that flat
timing passed whose figure was not kept. In the fourth, the
only miss was the ph_valid output of the top: 24.4 ps in the top's own timing
and -0.04 ps in the flat, whose output delays count from the mean clock
arrival over all registers, the tiles' too, 21 ps earlier than the top's own
mean and with 4 ps less common path.

Result
======

=========  ======  ===========  ==========  ===============
Mode       Corner  Setup (ps)   Hold (ps)   Port bits over
=========  ======  ===========  ==========  ===============
func       SS      +4.3         +24.5       0
func       FF      +173.8       +10.1       0
shift      SS      +287.6       +24.5       0
shift      FF      +563.9       +10.1       0
=========  ======  ===========  ==========  ===============

.. code-block:: text

   FLAT PASS func_fast
   FLAT PASS func_slow
   FLAT PASS shift_fast
   FLAT PASS shift_slow

The port groups at SS in functional mode, inside margins against budget
version 2 (ps after the mean clock arrival at the tile's registers):

.. code-block:: text

   group      dir  ports  budget     slack   arrival  required   outside    inside  broken
   pr_        inp    164     670     220.9     545.1     685.3     124.9      15.3       0
   rs_        inp      4     600     194.2     455.2     604.3     144.8       4.3       0
   sq_        inp     20     710     186.1     580.8     766.4     129.2      56.4       0
   hy_corner_ out     88     680     209.1     239.9     429.7     139.7      50.1       0

The rs_ inputs are the thinnest, with 4.3 ps inside. The flat's hold worst,
+10.1 ps, lies inside the tiles.
