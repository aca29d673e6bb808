===========================================================
Run 120: drop under every tile placement, with the top load
===========================================================

Run 117 checked the drop from the bumps to a tile's cells under u_tile_sw
alone, with the tile as the only load. The other three placements are
mirrored copies of the same GDS, so the top's straps cross them at other
phases of the same pitches and other bumps lie over them. The top's own cells
and SRAMs also draw from the same bumps. ``make check-tile-feed-ir`` now
covers all four placements and adds the top's load.

Method
======

Each placement's origin and orientation are read from the routed top DEF.
The routed tile is solved with its own grid under the top's M7, M8 and M9
straps, laid at the phase that the top's grid definition gives over that
placement and fed from the bumps whose centres lie over it, both mapped into
the tile's mirrored frame. Every laid strap must match a routed strap of the
top over the placement, so an error in the mapping stops the check.

The top's own load is found from a second model, in which the top's routed
grid is read with each tile's own grid and cells put in place by its
placement and fed from all 84 VDD and 63 VSS bumps. It is solved with the
tiles idle, which gives the drop that the top's cells and SRAMs cause at
each tile's cells, and with everything drawing at once. Static drop is
linear, so the worst drop from the tile's own load and the worst from the
top's load are added, although they need not occur at the same cell. The
verdict takes the larger of that sum and the solve of the whole chip, which
also counts the current of neighbouring tiles.

The tile draws its 56.32 mW at one activity for the whole tile, as in run
117. The top's cells and SRAMs draw the top's 286.76 mW less four tiles, at
one activity, and each SRAM adds the power that the sign-off configuration
adds to its macro.

.. code-block:: text

   tile power 56.32 mW at activity 0.169 (target 56.32 mW)
   top's own power 61.48 mW at activity 0.056 (target 61.48 mW), 4 tiles idle
   placement  orient rail bumps straps  at pins from bumps top grid top load    total whole chip
   u_tile_se  FN     VDD     15    116   0.628%     1.341%   0.712%   0.026%   1.367%     0.969%
   TILE-FEED-IR PASS: 1.367% in all (at most 3%), 0.738% in the top's grid (at most 2%), worst at u_tile_se VDD

Results
=======

The check read the routed tile of run 015 and the top of run 115. The drops
of each placement, in % of 0.7 V, are listed below. Bumps are those over the
placement (VDD and VSS), and the top's grid carries the difference between
the drop from the bumps and the drop fed at the tile's pins (0.63% on both
rails), together with the top's load.

=========  ======  ======  ==============  ==============  ==============  ==============
Placement  Orient  Bumps   From bumps      Top load        Total           Whole chip
=========  ======  ======  ==============  ==============  ==============  ==============
u_tile_sw  R0      18, 12  0.956%, 1.084%  0.008%, 0.023%  0.964%, 1.107%  0.953%, 1.084%
u_tile_se  MY      15, 12  1.341%, 1.073%  0.026%, 0.026%  1.367%, 1.099%  0.969%, 1.061%
u_tile_ne  MY      18, 12  0.998%, 1.127%  0.004%, 0.015%  1.002%, 1.142%  0.994%, 1.127%
u_tile_nw  MX      12, 18  0.980%, 0.816%  0.044%, 0.084%  1.024%, 0.900%  0.957%, 0.814%
=========  ======  ======  ==============  ==============  ==============  ==============

u_tile_sw reads as in run 117 (0.956% and 1.084%). u_tile_se is the worst,
because the tile model feeds it from the 15 VDD bumps over it, against 18
over SW and NE. Fed from all bumps, as in the whole chip, its VDD drop falls
to 0.969%, so the tile model is the bound. The top's load adds at most 0.084%
under a tile (NW, VSS). The check before and after this run is compared
below.

=======  ==========  ==================  =================
Run      Placements  In all              In the top's grid
=======  ==========  ==================  =================
117      u_tile_sw   1.084%              0.451%
120      all four    1.367% (u_tile_se)  0.738% (u_tile_se)
=======  ==========  ==================  =================

Repeated on a top rebuilt in the working build during this run, the check
read 1.366% in all and 0.738% in the top's grid, and no figure moved by more
than 0.005%. With ten times the tile's power the check fails (16.18% in all,
7.80% in the top's grid). A frame of u_tile_se given as unmirrored stopped
the tile model (``strap M7 VDD x 102.966 is not a strap of the top``), and
tiles put in place without their mirror stopped the whole-chip model, whose
grid was then not connected.

Not covered
===========

The cell powers follow one activity for each level, not the workload. The
drop in the package and the bumps is left out. Each SRAM draws at one node
at its centre, where the top's own cells read their worst: 2.12% on VDD at
u_coarse.u_level3.u_macro in the whole-chip model, against 1.67% at the same
SRAM and power in the sign-off command's run 116. The cause of that
difference was not found, and this check does not judge the top's own cells.
Dynamic drop and current density are not checked.
