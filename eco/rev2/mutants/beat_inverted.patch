Mutant of revision 2: fill_error_flag set by an error without a beat

--- a/rtl/top/dfu_fill_buffer.sv
+++ b/rtl/top/dfu_fill_buffer.sv
@@ -194,7 +194,7 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       fill_error_flag <= 1'b0;
-    end else if (beat && l2_fill_error) begin
+    end else if (!beat && l2_fill_error) begin
       fill_error_flag <= 1'b1;
     end
   end
