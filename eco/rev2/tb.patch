--- a/tb/dfu_tb.sv
+++ b/tb/dfu_tb.sv
@@ -100,7 +100,7 @@
   localparam logic [11:0] ADDR_MISS_COUNT = 12'h02C;
   localparam logic [11:0] ADDR_DESC_MISS_COUNT = 12'h030;
   localparam logic [11:0] ADDR_FAULT_COUNT = 12'h034;
-  localparam logic [31:0] ID_VALUE = 32'h4446_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4446_5502;
 
   // Timing rules of the reset and init sequence
   localparam int RESET_SETTLE = 7;
