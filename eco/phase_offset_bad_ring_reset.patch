Deliberate test bug: the ring-side offset register loses its reset, so the set
sent after a ring reset carries the last offset written instead of 0. Applied to
a copy of the RTL that already carries the phase offset change, the offset_ring
run must fail.

--- a/rtl/cps_ring_chain.sv
+++ b/rtl/cps_ring_chain.sv
@@ -75,7 +75,6 @@
       cfg_nu2   <= SWEEPS_DEFAULT[7:4];
       cfg_nu3   <= SWEEPS_DEFAULT[11:8];
       cfg_scale <= SCALE_DEFAULT;
-      cfg_offset <= 10'd0;
     end else if (update) begin
       cfg_nvc   <= chain[REG_CTRL][4:0];
       cfg_nu1   <= chain[REG_SWEEPS][3:0];
