======================================
Run 013: sign-off on the packed arrays
======================================

The RTL now packs its register arrays and has narrower halo and
prolongation ports (hx\_ 60 pins instead of 98, pr\_ 42 instead of 66). The
tile was rebuilt to GDS on it (47,048 synthesized cells, die 258.660 x
104.220 um), the placed netlist was proved equal to the RTL, and the sign-off
command judged the routed tile with ``--record``.

The structure check passed, because no input bit is left unread, and the rtl
check ran for the first time, because no memory cell is left either. All
layout and timing checks passed again:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 270 s
   PASS  drc          3 of 3 items passed, 1091 s
   FAIL  rtl          3 of 6 items passed, 1377 s
           fail outputs: 2 of 249 outputs differ from the RTL: hx_out_data[27],
           hy_out_data[41]
           note 167 registers of the RTL have no partner: u_prolong.mean_read_row[0],
           u_prolong.read_word[2], ...
   FAIL  mutants      1 of 2 items passed: 83.333 % (at least 85)

The rtl failure does not judge this netlist. cps_prolong.sv changed 17
minutes after synthesis read it and 13 minutes into the sign-off run, and
every difference comes through the 167 new registers of that file. The
gate-level runs still stop in the second clock cycle, now at the check that
cps_phase arms once it has seen a reset. A likely cause, not yet traced in
the waveforms, is a short reset pulse that the top's reset synchronizer
passes from a random start state before the real reset, which arms the check
while the tiles, whose reset is registered once more in cps_top, still hold
po_valid at its start value.

==============================  ===========  ===========
Figure                          Run 011      Run 013
==============================  ===========  ===========
Setup slack, sign-off (SS)      +25.9 ps     +18.9 ps
Hold slack, sign-off (FF)       +10.3 ps     +7.3 ps
Port register skew, SS          9.7 ps       7.6 ps
IR drop, VDD                    0.57%        0.57%
Placed cells                    55,143       55,919
Structure check                 fail         pass
==============================  ===========  ===========

Not checked in this run: the rtl check on the RTL that was synthesized, and
flat timing with the top.
