========================================
Run 103: top placement on the tile views
========================================

The top was synthesized from the RTL in the tree (59,079 cells, 14,846 flops,
SLVT 5.0%) and placed with the flow of run 102, now on timing views and an
abstract written from the tile's placed database (282.47 x 113.67 um) rather
than the estimated views of runs 100 to 102. Timing is at SS with placement
parasitics and ideal clocks.

Cause
=====

The worst paths were no longer inside u_coarse but the scan ports, which the
tile views time as ports of the chain ends. The chains of NE start and end on
the west edge, about 600 um away, and a 500 ps port budget cannot cover that
wire::

    u_tile_ne/scan_in[1] (cps_tile)       813.96 1172.86 -358.90 (VIOLATED)
    scan_out[11] (output)                 470.00  812.21 -342.21 (VIOLATED)

The coarse paths came next, at up to -188 ps. The timer's breakdown gave 600
to 950 ps of logic on each, 100 to 270 ps of buffers and a wire 5 to 20 times
the straight distance, because the placer had spread u_coarse.u_window from
x = 70 um to x = 400 um along the band and the top area.

The flow check found 18 unconstrained endpoints. Four were tile_id pins and
six were register inputs in u_coarse that hold bit 1 of a square, which is
always 0 (s2_dd_hh, s2_dd_ll, s2_dx_hh and s2_dx_ll of the lane, dd_low of
both operators). All sat on the net that synthesis had tied low for
scan_out[0] and for every other constant 0. The scan stitching deleted that
tie cell when it reconnected scan_out[0], and left the other loads floating.
The reset synchronizers' first stages counted as unconstrained too, because
rst_n and ring_rst_n had a set_max_delay but no input delay. The remaining
four were the halo relays of hx bit 46, which the tile view of that time
drove as a constant.

Fix
===

For run 104:

- The stitching disconnects the scan output from the tied net and removes
  the tie cell only when nothing else is left on it.
- The functional constraints waive the setup check of the scan ports, because
  with scan_en low a scan input reaches only deselected scan inputs and a scan
  output has no functional receiver. Hold stays checked, and shift mode times
  them in full.
- rst_n and ring_rst_n get their domain's port budget, and their
  set_max_delay grows by that budget, so the first stage is clocked and the
  wire to it keeps its one-period bound.
- The tile banks are dropped from the top's list of typical-only SRAMs. They
  are not instances of this level, and the name matched nothing.

The results are compared below.

=====  ========  ==========  =========  =============
Run    WNS (ps)  TNS (ps)    Hold (ps)  Unconstrained
=====  ========  ==========  =========  =============
102    -445.9    -75,305     +31.4      152
103    -358.9    -42,757     +33.9      18
=====  ========  ==========  =========  =============

Open
====

The views of this run were written from the tile's placement in a session of
our own, before the tile's view target existed. Global routing was not run.
