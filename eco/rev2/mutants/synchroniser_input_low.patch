Mutant of revision 2: u_fill_error_sync fed a constant 0

--- a/rtl/top/dfu_apb_regs.sv
+++ b/rtl/top/dfu_apb_regs.sv
@@ -156,7 +156,7 @@
 
   dfu_sync u_fill_error_sync (
     .clk(pclk),
-    .data_in(core_fill_error),
+    .data_in(1'b0),
     .data_out(fill_error_sync)
   );
 
