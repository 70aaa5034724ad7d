deliberate test bug: the held write flag, address and data are cleared by the
register-port reset again, as in release 2.0, with the check on the held
fields in place

--- a/build/eco/src/rtl/lcrs_regs.sv
+++ b/build/eco/src/rtl/lcrs_regs.sv
@@ -77,7 +77,12 @@
     // clearing them then could turn a waiting write into one to a wrong
     // register.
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
