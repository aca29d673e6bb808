=======================================================
Run 115: top with channel allowance, fixed-output views
=======================================================

Run 115 is the top that is signed off in run 116. Against run 114 it has:

- a tile pitch of Tw + c less 0.08 um, rounded down, so the channels are
  11.856 to 11.874 um, and a bounding box of 801.900 x 251.100 um;
- budget views whose outputs change at their required time at any load;
- an ECO stage setup margin of 15 ps, which covers the difference between the
  budget views and flat timing;
- the router's repair price of speed raised for the top (tool notes), because
  the repairs stopped short with twice the cell area free.

=========================================  ==========  ==========
Figure                                     Run 114     Run 115
=========================================  ==========  ==========
Worst setup slack after the tree (flow)    -97.4 ps    -55.3 ps
Worst setup slack before the ECO stage     +8.2 ps     +9.1 ps
Worst setup slack, SS, extracted           +8.2 ps     +14.2 ps
Worst hold slack, FF, extracted            +13.3 ps    +12.9 ps
Gcell edges over capacity                  1           14
Router violations                          0           0
Standard cells                             not kept    58,507
Flat port bits over version 2              0           0
Widest channel                             12.018 um   11.874 um
=========================================  ==========  ==========

The ECO stage resized 22 cells and routed them with no violation. The flat
run is run 203, the scan shift check run 016, and the targets outside
sign-off all passed (``make check-targets``).
