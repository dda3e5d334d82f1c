Mutant of revision 2: fill_error_flag never set

--- a/rtl/top/dfu_fill_buffer.sv
+++ b/rtl/top/dfu_fill_buffer.sv
@@ -195,7 +195,7 @@
     if (!reset_n) begin
       fill_error_flag <= 1'b0;
     end else if (beat && l2_fill_error) begin
-      fill_error_flag <= 1'b1;
+      fill_error_flag <= 1'b0;
     end
   end
 
