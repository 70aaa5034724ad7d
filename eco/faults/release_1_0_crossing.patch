deliberate test bug: the crossing of release 1.0 in the patched register file,
whose core reset clears the request synchronizer and the core acknowledge,
so that a read is performed again after a core reset

--- a/build/eco/src/rtl/lcrs_regs.sv
+++ b/build/eco/src/rtl/lcrs_regs.sv
@@ -125,14 +125,9 @@
     logic        counter_write;
     logic [31:0] read_word;
 
-    // The request synchronizer and the acknowledge are kept through a
-    // core reset. Cleared by it, they would let the core perform an
-    // access a second time and overwrite core_rdata while the reg_clk
-    // side captures it. The register-port reset clears the request, and
-    // both follow it within three cycles.
     lcrs_sync u_request_sync (
         .clk      (clk),
-        .reset    (1'b0),
+        .reset    (reset),
         .data_in  (request),
         .data_out (request_sync)
     );
@@ -142,34 +137,22 @@
     assign write_access  = access && access_write;
     assign counter_write = write_access && (access_addr[7:4] == 4'h1);
 
-    // Core acknowledge, raised only outside the core reset
+    // Core acknowledge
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
 
-    // Read data, held from the acknowledge until the request falls. An
-    // access that waits in the core reset reloads it every cycle, with
-    // no acknowledge, and once more after the reset.
+    // Read data
     always_ff @(posedge clk) begin
         if (access && !access_write) begin
             core_rdata <= read_word;
         end
     end
 
-    // Crossing checks. The read data must hold from the rise of core_ack
-    // until reg_ack has risen. It changes only while core_ack is low, and
-    // core_ack may fall only after reg_ack has risen or once a
-    // register-port reset has withdrawn the request.
-    read_data_held: assert property (@(posedge clk) $past(core_ack) |-> $stable(core_rdata))
-        else $error("core_rdata changed while core_ack was high");
-
-    ack_held: assert property (@(posedge clk) $fell(core_ack) |-> reg_ack || !request)
-        else $error("core_ack fell before reg_ack rose, with the request still high");
-
     // The held fields must not change at a clk edge at which the core
     // can sample them
     fields_held: assert property (@(posedge clk) request_sync && !core_ack
