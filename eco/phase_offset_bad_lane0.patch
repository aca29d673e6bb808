Deliberate test bug: PHASE_OFFSET is added to phase 0 of each beat only, and
phases 1 to 3 leave without it. Applied to a copy of the RTL that already
carries the phase offset change, the offset runs of the top-level testbench
must fail.

--- a/rtl/cps_phase.sv
+++ b/rtl/cps_phase.sv
@@ -140,7 +140,7 @@
 
   always_comb begin
     for (int i = 0; i < 4; i++) begin
-      wrapped[i] = prod_low[i] + {prod_high[i], 8'd0} + {offset, 12'd0};
+      wrapped[i] = prod_low[i] + {prod_high[i], 8'd0} + (i == 0 ? {offset, 12'd0} : 22'd0);
       phase_word[10*i +: 10] = wrapped[i][21:12];
     end
   end
