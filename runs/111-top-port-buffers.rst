================================================
Run 111: top on commit a2842a3 and the new views
================================================

Run 111 rebuilt the top from the RTL of commit a2842a3 (prolongation under
any skew between tiles, packed coarse arrays) on the tile views written after
run 110 started (258.714 x 104.22 um). The synthesized top has 48,314 cells
(11,568 registers). The flow is that of run 110, and it keeps the port buffers
out of both timing repairs. Timing is at SS for setup and FF for hold.

Cause
=====

Sign-off of run 110 failed the port buffer check on three inputs, whose
buffers the repair after the clock tree had taken out::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: ring_din[4], ring_din[7], ring_rst_n

Its abstract check failed because the tile's views changed during that run.

Fix
===

- The port buffers are set dont_touch before the repair after the tree and
  before the repair after routing.
- The top was placed again on the tile views as they stand.

The results are compared below. Slack is from the flow's own extraction, and
overflow counts the gcell edges over the adjusted capacity after the flow's
global routing. No edge was short of tracks.

=====  ========  =========  ========  ==========  ======
Run    WNS (ps)  Hold (ps)  Overflow  Violations  Cells
=====  ========  =========  ========  ==========  ======
110    +14.2     +13.7      80        0           60,464
111    +21.7     +13.4      32        0           59,011
=====  ========  =========  ========  ==========  ======

Sign-off
========

The sign-off command's timing and layout groups ended in SIGNOFF FAIL, with
12 checks passed and ir and electrical failed. The abstract check now passes,
since the views held still through layout and sign-off (their checksums
matched before and after). Setup and hold met in both modes at all three
corners. The figures are listed below.

=======================================  ==============
Figure                                   Value
=======================================  ==============
Setup slack, func, SS                    +27.3 ps
Hold slack, func, FF                     +13.3 ps
Setup slack, shift, SS                   +223.1 ps
Hold slack, shift, FF                    +13.3 ps
Router violations                        0
Placed cells                             59,011
Power (workload, tiles included)         286.9 mW
Static drop, VDD                         9.57% (limit 2%)
=======================================  ==============

The failures are these::

    fail slew/func/SS: 4 pins over; worst _056244_/A2 0.3388 ns (at most 0.32)
    fail port_buffers: 14 ports meet logic with no buffer or pad between: ring_din[0], ring_din[11], ...
    fail drop/VDD: 9.5699 % (at most 2), 67 mV at u_tile_nw (130.461, 171.651)
    fail drop/VSS: 8.7869 % (at most 2), 61.5 mV at u_tile_se (401.211, 50.757)

- The drop now counts each tile at the 56.32 mW of its own sign-off run,
  which run 110 did not have. The top's grid reaches the tiles' M6 supply
  pins only through M7 straps at a 21.6 um pitch, and it is fed over its M9
  straps alone, so 225 mW of tile power drops 67 mV before it enters a tile.
- Keeping the buffers out of the repairs did not keep them at the ring
  inputs: 14 ports now lack one, against 3 in run 110. Where they were lost
  was not traced.
- Four internal pins exceed the slew limit by up to 19 ps, where the repair
  after routing resized their drivers. No step after the clock tree repairs
  slew.

Open
====

DRC, LVS, the bench on netlists and the equivalence check were not run. The
grid over the tiles, the port buffers of the ring inputs and the slew after
routing are the next work at this level.
