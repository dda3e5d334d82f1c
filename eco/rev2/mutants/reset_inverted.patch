Mutant of revision 2: the reset of fill_error_flag inverted

--- a/rtl/top/dfu_fill_buffer.sv
+++ b/rtl/top/dfu_fill_buffer.sv
@@ -192,7 +192,7 @@
 
   // Sticky fill error
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (reset_n) begin
       fill_error_flag <= 1'b0;
     end else if (beat && l2_fill_error) begin
       fill_error_flag <= 1'b1;
