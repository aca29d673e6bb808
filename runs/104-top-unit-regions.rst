=============================================
Run 104: unit regions and repair at placement
=============================================

Run 104 carries every fix of run 103 and three for placement. It read the
tile's own views of its placement (267.35 x 107.73 um), with 10 um channels as
before. Timing is at SS with placement parasitics and ideal clocks.

Cause
=====

With the scan ports set right, the failing paths of run 103 were all in
u_coarse, and each was long in logic and in wire: the operand selects of the
lane and both operators (u_coarse.u_ctrl.color, op and sequence_index) fan out
over the whole spread of the coarse logic, and the multiplier and square-root
stages behind them take 600 to 950 ps of the period before any wire. The top
flow repaired only design rules after placement, so no cell on these paths had
been sized or swapped to a faster threshold.

Fix
===

- Global placement keeps u_coarse in a region (the top area above the strip,
  its rows beside the strip and the east 100 um of the band) and u_phase at
  the junction of the two channels. Registers join by name and every gate joins
  the unit of most of its neighbours.
- Setup repair runs after the design-rule repair, on placement parasitics,
  with registers kept as they are.
- A second repair runs after legalization, followed by a second legalization.

The first try kept the regions through legalization. Repair adds buffers that
belong to no group, and the legalizer keeps such cells out of every region and
pulls members into theirs, so legalization undid the repair::

    total displacement     187645.9 u
    max displacement          239.5 u
    worst slack max -364.5

Putting each cell into the group of the region that held it left the repeaters
of the buffered nets to NE in their units' groups, and those were pulled back
by up to 240 um too (-102.1 ps). The region boundaries were still in the way in
run 105, so there the regions are removed after global placement. In this run
the second repair after legalization recovered the loss. The results are
compared below.

====================================  ========  ==========  =========
Step                                  WNS (ps)  TNS (ps)    Hold (ps)
====================================  ========  ==========  =========
Run 103                               -358.9    -42,757     +33.9
Regions kept through legalization     -364.5    -107,683    +33.0
Cells regrouped by place              -102.1    -2,063      +32.8
Repair after legalization             +28.7     0           +33.1
====================================  ========  ==========  =========

Global route
============

Global routing of the placed top (M2 to M7, a quarter of the tracks held back)
left 27,498 gcell edges over capacity, 1% of the die::

    [INFO GRT-9011] Tightest area (265.6, 104.9) (267.9, 107.2) um: 161% of
    what detailed routing can fill; 1.0% of the die is above 100%.

The strip under the notch had 2 congested gcells. The overflow lay in the east
end of the NW-SW channel, at the junction with the SW-SE channel, and around
the level-3 macro at the east end of the band. The channels carry the
horizontal wires of NW and SW, which cannot cross the tiles, so run 105 widens
both channels to the 12 um that the specification allows.

Open
====

The sign-off command's early run on this placement passed (SIGNOFF PARTIAL):
lock, placement, exceptions, constrained and sdc. The clock tree, hold repair
and detailed routing were not run.
