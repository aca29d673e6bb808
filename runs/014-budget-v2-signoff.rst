=======================================
Run 014: sign-off against port budget 2
=======================================

The tile was rebuilt to GDS on the RTL with the prolongation fix for skew
between tiles (46,786 synthesized cells, die 258.714 x 104.220 um), and the
placed netlist was proved equal to that RTL. The tile's SDC moved to port
budget version 2 two minutes after synthesis read it, so the layout was made
against version 1 and the sign-off run judged it against version 2. The RTL
did not change during the run.

Every check passed but the mutant score of the testbench:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 290 s
   PASS  gatesim      20 of 20 items passed, 1422 s
   PASS  rtl          7 of 7 items passed, 1723 s
   FAIL  mutants      1 of 2 items passed, 1569 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL cps_tile (not signed off): 26 passed; failed: mutants

The worst setup path under version 2 runs from rs_ready to
u_restrict.entry[3] (+21.8 ps), and the worst hold path from po_req to
read_out_valid (+26.0 ps at SS, +7.5 ps at FF). The run wrote its 17 figures
to ``runs/signoff.csv``.

The flow's own report of this layout read hold at FF as +2.0 ps (scale[17]),
where sign-off read +7.5 ps. Its post-route hold repair extracts the wires
but does not read them back as SPEF, so it times the routed tile without
that extraction. A trial that read the SPEF back for each corner and
repaired twice inserted 1,260 hold buffers and left the flow's hold at
+12.9 ps, but it broke setup on sq_cmd_color by 42 ps under version 2,
because the repair had timed that input with version 1. It was not adopted,
and the flow's and sign-off's hold figures still differ by about 5 ps.

==============================  ===========  ===========
Figure                          Run 013      Run 014
==============================  ===========  ===========
Setup slack, sign-off (SS)      +18.9 ps     +21.8 ps
Hold slack, sign-off (FF)       +7.3 ps      +7.5 ps
Setup slack, shift (SS)         +5,627 ps    +4,805 ps
Port register skew, SS          7.6 ps       8.9 ps
IR drop, VDD                    0.57%        0.57%
Placed cells                    55,919       54,320
rtl check                       not valid    pass
gatesim                         fail         pass
==============================  ===========  ===========

Not checked in this run: a layout made against port budget 2, flat timing
with the top, and DRC outside the 58 windows that the deck ran on.
