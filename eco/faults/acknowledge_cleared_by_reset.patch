deliberate test bug: the core acknowledge is cleared by the core reset again,
as in release 1.0, while the request synchronizer keeps its value

--- a/build/eco/src/rtl/lcrs_regs.sv
+++ b/build/eco/src/rtl/lcrs_regs.sv
@@ -144,10 +144,10 @@
 
     // Core acknowledge, raised only outside the core reset
     always_ff @(posedge clk) begin
-        if (!request_sync) begin
+        if (reset) begin
             core_ack <= 1'b0;
-        end else if (!reset) begin
-            core_ack <= 1'b1;
+        end else begin
+            core_ack <= request_sync;
         end
     end
 
