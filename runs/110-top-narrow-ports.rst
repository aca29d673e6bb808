=======================================
Run 110: top on the narrowed tile ports
=======================================

Run 110 rebuilt the top from the RTL of commit 4a4a319, in which the tile's
pr_data narrows to 40 bits and the hx message to 29, on the views of the tile
routed from that RTL (258.66 x 104.22 um). The synthesized top has 48,687
cells (11,568 registers, SLVT 5.5%). The flow is that of run 109. Timing is
at SS for setup and FF for hold.

Cause
=====

The first pass put the SW-SE relays into the strip. In the new views the hx
inputs and outputs of the tile no longer overlap along the east edge, so the
test that finds facing pin groups took the SW-SE link for a strip link. The
relays then stood 100 um and more from both tiles.

With the relays back in the SW-SE channel, their region cut the phase unit's
channel box at y = 63.8 um, so the unit stood apart in the junction and at
the south pins. After the tree the phase outputs missed by 95 ps, and the
repair took the clock as out of reach and changed nothing::

    final |  0 |  0 |  0 |  0 |  0 | +0.0% | -94.951 | -11957.8 | 388 | ph_data[30]
    [INFO RSZ-9960] The target was taken to be out of reach

Fix
===

- Pin groups face each other where one channel width separates their edges
  and their spans lie within 50 um along them.
- The phase unit's channel box spans the whole SW-SE channel, which it
  shares with the SW-SE relays.

The passes are compared below. Slack is from the flow's own extraction of
the routed top. Overflow counts the gcell edges over the adjusted capacity in
the route check of the placed top.

=================================  ========  =========  ========  ======
Pass                               WNS (ps)  Hold (ps)  Overflow  Cells
=================================  ========  =========  ========  ======
SW-SE relays in the strip          +17.8     +14.2      129       59,199
Relays in the channel, split box   -1.2      +14.3      73        62,579
Phase box over the whole channel   +14.2     +13.7      80        60,464
=================================  ========  =========  ========  ======

Sign-off
========

The sign-off command's timing and layout groups ran on the last pass and
ended in SIGNOFF FAIL, with 11 checks passed and macros, ir and electrical
failed. Setup and hold met in both modes at all three corners, on the
command's own extraction. The figures are listed below.

=======================================  ==============
Figure                                   Value
=======================================  ==============
Setup slack, func, SS                    +17.4 ps
Hold slack, func, FF                     +11.5 ps
Setup slack, shift, SS                   +308.4 ps
Hold slack, shift, FF                    +11.5 ps
Router violations                        0
Power (workload)                         61.4 mW
Static drop, VDD                         3.25% (limit 2%)
=======================================  ==============

The failures are these::

    fail slew/func/SS: 8 pins over; worst u_tile_nw/cf_scale[10] 0.5713 ns (at most 0.2832)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: ring_din[4], ring_din[7], ring_rst_n
    fail lef/cps_tile: 456 differences from the LEF that the layout was made with
    fail drop/VDD: 3.2487 % (at most 2), 22.7 mV at u_coarse.u_level3.u_macro (314.306, 154.176)
    fail drop/VSS: 3.0446 % (at most 2), 21.3 mV at u_coarse.u_window.narrow[0][6][4]$_DFFE_PP_ (303.831, 246.24)

- The tile's views were written again 20 s after the command started
  (258.714 um wide), so the abstract no longer matched the layout.
- cf_scale[10] reaches NW and SW from one BUFx2 that the placement's repair
  put in, and no later step repairs slew.
- The repair after the tree took out the buffers of three input ports, which
  no longer paid for themselves in timing.
- The drop peaks at the level-3 macro and at the north edge of the top area,
  where the coarse row buffer stands. The top's grid is fed over its 37 M9
  straps. The grid was not changed in this run.

Open
====

DRC, LVS, the bench on netlists and the equivalence check were not run. The
static drop, the slew on cf_scale[10] and the port buffers are not repaired
in this run.
