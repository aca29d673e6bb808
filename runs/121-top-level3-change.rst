============================================
Run 121: top rebuilt on the level-3 change
============================================

The over-relaxation and the residual sum at level 3 (run 300) change
cps_coarse, so the top was synthesized and laid out again on the floorplan,
grid, channels and strip of run 115. The tile, its RTL, its views and its GDS
are those of run 015: the rebuilt tile DEF is identical to that of run 015.
The new logic sits in cps_coarse's own region next to the coarse macros, as
the rest of the unit does.

Synthesis gives 47,943 cells, 435 more than before, with 11,708 registers,
and estimates the 1.0 ns clock met with 20 ps to spare. The tag line grows
from 804 to 924 flip-flops and the restriction unit from 380 to 400. The
top's own region is filled to 47.9% after placement.

.. code-block:: text

   region       area_um2 macro_um2  cell_um2    cells util_pct
   top_area        20444      7357      6270    42452    47.9
   band             7401         0      1899     9944    25.7

   [INFO GRT-9010] 145 gcell edges exceed the adjusted capacity by 147 tracks; all have free tracks.
   before  setup    11.5 ps (SS)  hold    12.8 ps (FF)  slew violations 0  capacitance violations 0
   after   setup    15.9 ps (SS)  hold    12.7 ps (FF)  slew violations 0  capacitance violations 0

The figures of the flow against run 115 are listed below.

=========================================  ==========  ==========
Figure                                     Run 115     Run 121
=========================================  ==========  ==========
Synthesized cells                          47,339      47,943
Worst setup slack after the tree (flow)    -55.3 ps    +1.4 ps
Worst setup slack before the ECO stage     +9.1 ps     +11.5 ps
Worst setup slack, SS, extracted           +14.2 ps    +15.9 ps
Worst hold slack, FF, extracted            +12.9 ps    +12.7 ps
Gcell edges over capacity                  14          145
Router violations                          0           0
Standard cells                             58,507      58,240
=========================================  ==========  ==========

The over-relaxation adds a subtraction, a multiplication by 27 and a
saturation between the lane's output register and the write-back word
register. The worst paths of the routed top still end in the operators
(+15.9 ps). The new residual sum reads +17.4 ps and the over-relaxed
write-back word +19.2 ps.

.. code-block:: text

   u_coarse.u_operator.xy_high[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1457.62 1441.77   15.85 (MET)
   u_coarse.u_restrict.residual_sum[19]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1469.98 1452.59   17.40 (MET)
   u_coarse.u_merge.write_data[124]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1437.68 1418.48   19.20 (MET)

More gcell
edges exceed the adjusted capacity than in run 115, all with free tracks,
and the router finishes without a violation, so they were not pursued.

The sign-off of this layout is run 122.

.. image:: img/cps_top_route.png
   :width: 600
