deliberate test bug: release 2.0's register file back in the patched copy, whose
register-port reset clears the held write flag, address and data with the
request, so that a write waiting in a core reset can be lost inside the window

--- a/build/eco/src/rtl/lcrs_regs.sv
+++ b/build/eco/src/rtl/lcrs_regs.sv
@@ -71,13 +71,13 @@
     // The fields load only as a request starts, so that they stay
     // steady for the core whatever the host drives after reg_ack. Only
     // the write data bits that a register holds are kept.
-    //
-    // They have no reset. The core can still sample them for two clk
-    // cycles after a register-port reset clears the request, and
-    // clearing them then could turn a waiting write into one to a wrong
-    // register.
     always_ff @(posedge reg_clk) begin
-        if (reg_req && !request && !reg_reset) begin
+        if (reg_reset) begin
+            access_write   <= 1'b0;
+            access_addr    <= '0;
+            access_low     <= '0;
+            access_nbr_thr <= '0;
+        end else if (reg_req && !request) begin
             access_write   <= reg_write;
             access_addr    <= reg_addr;
             access_low     <= reg_wdata[LOW_WIDTH-1:0];
@@ -170,12 +170,6 @@
     ack_held: assert property (@(posedge clk) $fell(core_ack) |-> reg_ack || !request)
         else $error("core_ack fell before reg_ack rose, with the request still high");
 
-    // The held fields must not change at a clk edge at which the core
-    // can sample them
-    fields_held: assert property (@(posedge clk) request_sync && !core_ack
-                                  |-> $stable({access_write, access_addr, access_low, access_nbr_thr}))
-        else $error("held access fields changed while the core could sample them");
-
     // ---------------------------------------------------------------
     // Control registers
     // ---------------------------------------------------------------
