--- a/rtl/lcrs_regs.sv
+++ b/rtl/lcrs_regs.sv
@@ -68,10 +68,9 @@
         end
     end
 
-    // The fields load only as a request starts. The core may repeat an
-    // access after a core reset, and by then the host can have changed
-    // them along with lowering reg_req. Only the write data bits that a
-    // register holds are kept.
+    // The fields load only as a request starts, so that they stay
+    // steady for the core whatever the host drives after reg_ack. Only
+    // the write data bits that a register holds are kept.
     always_ff @(posedge reg_clk) begin
         if (reg_reset) begin
             access_write   <= 1'b0;
@@ -96,10 +95,9 @@
 
     assign capture = request && ack_sync && !reg_ack;
 
-    // A core reset drops the core's acknowledge and may raise it again
-    // for a repeated access, after the host has moved on. reg_ack is
-    // therefore set only while the request is high and cleared only once
-    // the request and the acknowledge are both low.
+    // reg_ack is set only while the request is high and cleared only
+    // once the request and the acknowledge are both low, so that an
+    // acknowledge still on its way back never starts or ends an access.
     always_ff @(posedge reg_clk) begin
         if (reg_reset) begin
             reg_ack <= 1'b0;
@@ -127,9 +125,14 @@
     logic        counter_write;
     logic [31:0] read_word;
 
+    // The request synchronizer and the acknowledge are kept through a
+    // core reset. Cleared by it, they would let the core perform an
+    // access a second time and overwrite core_rdata while the reg_clk
+    // side captures it. The register-port reset clears the request, and
+    // both follow it within three cycles.
     lcrs_sync u_request_sync (
         .clk      (clk),
-        .reset    (reset),
+        .reset    (1'b0),
         .data_in  (request),
         .data_out (request_sync)
     );
@@ -139,22 +142,34 @@
     assign write_access  = access && access_write;
     assign counter_write = write_access && (access_addr[7:4] == 4'h1);
 
-    // Core acknowledge
+    // Core acknowledge, raised only outside the core reset
     always_ff @(posedge clk) begin
-        if (reset) begin
+        if (!request_sync) begin
             core_ack <= 1'b0;
-        end else begin
-            core_ack <= request_sync;
+        end else if (!reset) begin
+            core_ack <= 1'b1;
         end
     end
 
-    // Read data
+    // Read data, held from the acknowledge until the request falls. An
+    // access that waits in the core reset reloads it every cycle, with
+    // no acknowledge, and once more after the reset.
     always_ff @(posedge clk) begin
         if (access && !access_write) begin
             core_rdata <= read_word;
         end
     end
 
+    // Crossing checks. The read data must hold from the rise of core_ack
+    // until reg_ack has risen. It changes only while core_ack is low, and
+    // core_ack may fall only after reg_ack has risen or once a
+    // register-port reset has withdrawn the request.
+    read_data_held: assert property (@(posedge clk) $past(core_ack) |-> $stable(core_rdata))
+        else $error("core_rdata changed while core_ack was high");
+
+    ack_held: assert property (@(posedge clk) $fell(core_ack) |-> reg_ack || !request)
+        else $error("core_ack fell before reg_ack rose, with the request still high");
+
     // ---------------------------------------------------------------
     // Control registers
     // ---------------------------------------------------------------
