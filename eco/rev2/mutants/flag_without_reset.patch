Mutant of revision 2: fill_error_flag without its reset

--- a/rtl/top/dfu_fill_buffer.sv
+++ b/rtl/top/dfu_fill_buffer.sv
@@ -193,7 +193,7 @@
   // Sticky fill error
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      fill_error_flag <= 1'b0;
+      fill_error_flag <= fill_error_flag;
     end else if (beat && l2_fill_error) begin
       fill_error_flag <= 1'b1;
     end
