===================================================
Run 106: global route overflow at the channel mouth
===================================================

Run 106 placed the top with the flow of run 105 on the views of a later
routed tile (258.66 x 104.22 um) and routed it globally on M2 to M7 with a
quarter of the tracks held back. The overflow was 17,621 tracks, about the
figure of run 105, and lay in the same two places::

    Total          7497758       1639340           21.86%            15 / 10 / 17621
    [INFO GRT-9011] Tightest area (242.8, 229.1) (245.1, 231.4) um: 145% of
    what detailed routing can fill; 0.8% of the die is above 100%.

Cause
=====

The global routes were cut by lines across the NW-SW channel 10 um inside
its east end (x = 250 um), across the band above NW (x = 230 um) and across
the strip (x = 420 um). Each net that crosses a line on M2, M4 or M6 was
traced through buffers and inverters to its logical ends (tile pin group or
top unit). Three causes stood out.

- The level-3 macro stood at the east end of the band, flush with the north
  edge, and left 6.7 um under it for every wire between the band and the top
  area. The coarse row buffer (u_coarse.u_window) sits in the band, and 403 of
  its nets crossed the band there.
- 127 halo wires crossed the channel mouth although none of their pins lie
  west of it (se.hx 44, sw.hx 38, nw.hx 25, ne.hx 20). The placer had spread
  the SW-SE and NW-NE relays along the NW-SW channel. Once the relays were
  kept in regions, the inverter behind each relay (the flops have only QN)
  still landed in the channel, because a region keeps out every cell that is
  not a member::

      term _076676_ INVx1_ASAP7_75t_R/A at 245.49 107.865
      term u_halo.se_hx_in_data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R/QN at 262.289 100.305

- Logic and repair trees in the east end of the channel. The buffer tree of
  scan_en alone put 83 segments across the mouth.

What remains at the mouth is what must cross it: the rs\_ and pr\_ buses of NW
and SW to the coarse unit (213 wires), the density bus to SE and NE (55), the
two corner links that leave NW and SW for SE and NE (86), configuration and
commands (26) and scan.

Fix
===

- The level-3 macro stands in the top area under the level-2 macro, with its
  pins on the same side, so the band meets the top area over its full 28.4 um.
- Each halo relay and its inverter form a group. The SW-SE and NW-SW relays
  stay in the channel between their pin groups, and the relays of the other
  links stay in the strip east of the notch corner.
- A partial blockage (10%) covers the NW-SW channel from the east end of the
  hy pins to the mouth during global placement, as the strip's does.
- The phase unit's channel box moves to the SW-SE channel below the hx pins,
  where the SW-SE relays now stand.

The steps are compared below. Overflow is the total over the adjusted
capacity, and the mouth count is the number of nets across x = 250 um.

=====================================================  ========  ===========  ======  ==========
Step                                                   Overflow  Tightest     Band    Mouth nets
=====================================================  ========  ===========  ======  ==========
Flow of run 105 on the new views                       17,621    145% (band)  1,432   671
Level-3 macro moved, relays in regions                 17,689    176%         64      730
Relay inverters grouped, channel blockage              1,442     110%         0       522
Tile rs\_ and pr\_ on the east edge (scratch views)    187       110%         0       321
=====================================================  ========  ===========  ======  ==========

Placement timing after the third step was +6.6 ps setup and +23.1 ps hold at
SS (placement parasitics, ideal clocks), against +34.0 ps in run 105. The
level-3 paths now run to the top area rather than along the band.

Tile pin plan
=============

The last row of the table used a scratch copy of the tile abstract in which
the rs\_ and pr\_ groups move from the north edge to the east edge, next to
the interior corner (rs\_ from 103.9 um down, pr\_ below it, then hx\_ and
po\_ as before, all on M4), with the same top flow. NW's east edge faces the
top area, and SW's and SE's face the SW-SE channel, whose vertical tracks
lead straight to the top area. The mouth then carries 321 nets instead of
522, and the overflow falls from 1,442 to 187. The SW-SE channel takes 22
more nets (401 to 423) and the strip 21 more (565 to 586). The abstract was
edited for this only. The tile's own layout was not changed.

Open
====

The remaining overflow of the third step lies within the last 30 um of the
channel, where the control pins of NW and SW meet the rs\_ and pr\_ wires.
Run 108 takes it further at the top.
