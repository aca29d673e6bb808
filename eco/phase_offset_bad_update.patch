Deliberate test bug: the core takes PHASE_OFFSET as soon as a set arrives from
the ring instead of at the frame boundary, so an offset written during a frame
changes the phases of that frame. Applied to a copy of the RTL that already
carries the phase offset change, the offset_change run must fail.

--- a/rtl/cps_vseq.sv
+++ b/rtl/cps_vseq.sv
@@ -116,7 +116,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n)
       phase_offset <= 10'd0;
-    else if (cfg_take)
+    else
       phase_offset <= cfg_offset;
   end
 
