======================================================
Run 105: 12 um channels and regions for placement only
======================================================

Run 105 read the views of the routed tile (258.61 x 104.22 um), which makes the
top area 141.4 x 144.7 um, 2.4 um narrower and 3.5 um lower than in run 104. The
RTL and the constraints are those of run 104 (58,881 cells, 14,846 flops).

Cause
=====

Two faults of run 104 remained. The channels overflowed at their junction in
global routing, and the legalizer still moved cells across region edges. On
this smaller top area the second fault cost the whole repair: after the first
legalization the worst slack was -1,224 ps, on u_coarse.u_prolong paths whose
gates global placement had left over the east edge of NW. Once these gates had
left their group they could not enter the coarse region, so the legalizer put
them in the band west of the region and in the channel junction, 100 um apart
on one path.

Fix
===

- The channels are 12 um wide, the most that the specification allows.
- The unit regions are removed right after global placement, together with
  the strip keep-out. They have placed every unit by then, and the legalizer
  can then take each cell to its nearest free site.

The results are compared below.

=====  ==========  ========  ========  =========  ==========  ==========
Run    Channels    WNS (ps)  TNS (ps)  Hold (ps)  Overflow    Die (um²)
=====  ==========  ========  ========  =========  ==========  ==========
104    10 um       +28.7     0         +33.1      27,498      159,590
105    12 um       +34.0     0         +34.3      16,540      151,058
=====  ==========  ========  ========  =========  ==========  ==========

Legalization now moves cells by 53 um at most, and the repair after it finds
nothing left to do. Shift mode meets setup by 559 ps. The SLVT share after
repair is 9.0% of the standard cells.

Global route
============

The strip under the notch has no congested gcell, so the 20 um strip of design
review R9 holds. The overflow is lower and lies where it did in run 104::

    M2    870601   242194   27.82%   5 / 0 / 6050
    M4    950468   354096   37.25%   4 / 0 / 4729
    M6    742278   278223   37.48%   4 / 0 / 5588
    [INFO GRT-9011] Tightest area (257.6, 114.0) (259.9, 116.3) um: 141% of
    what detailed routing can fill; 0.8% of the die is above 100%.

Of the 3,800 congested gcells, 2,450 lie in the east end of the NW-SW channel,
where the pins of NW and SW meet the top area, and 1,107 in the band around the
level-3 macro, where the band's coarse logic meets the top area. Almost all are
horizontal. The channel can only lose them if fewer NW and SW wires run along
it: the tile could put its rs\_, pr\_ and po\_ pins on the edge that faces the
top area (NW's east edge), or the top could take fewer wires from the band.

Paths nearest to failing
========================

Every path meets, but these have the least slack and the most logic. Each will
lose margin to the clock tree and the routed wires. They are listed below by
unit and stage.

=================================================  ========  ===========
Path (start to end register)                       Slack     Logic (ps)
=================================================  ========  ===========
u_coarse.u_ctrl.op to u_coarse.u_operator.sxx      +34.0     651
u_coarse.u_level2 read data to u_correct.cell_sum  +34.2     604
u_ctrl.sequence_index to u_prolong.weighted        +35.0     653
u_right_operator.draw_q to dd_high and dd_low      +38.0     728
u_vseq.phase_scale to u_phase.prod_low             +40.1     719
u_right_operator.factor_y to xy_high and xy_low    +44.3     778
u_lane.s1_dd to u_lane.s2_dd_hl                    +49.6     748
u_vseq.divisor to remainder and quotient           +52.4     682
u_lane.g_root[5] to g_root[6] (square root)        +55.0     771
u_lane.s2_dx_ll to u_lane.s3_radicand              +56.6     700
=================================================  ========  ===========

Open
====

The sign-off command's early run on this placement passed (SIGNOFF PARTIAL).
The flow check found no unconstrained endpoint, no constraint that matches
nothing, no illegal macro and no unconnected supply. The clock tree, hold
repair, detailed routing and the static drop were not run. The placed cell
count is still above the specification's ceiling of 35,200.
