Rejection case of the fill_error run: the flag also takes beats while the link is down

--- a/rtl/top/dfu_fill_buffer.sv
+++ b/rtl/top/dfu_fill_buffer.sv
@@ -194,7 +194,7 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       fill_error_flag <= 1'b0;
-    end else if (beat && l2_fill_error) begin
+    end else if (l2_fill_valid && l2_fill_error) begin
       fill_error_flag <= 1'b1;
     end
   end
