Mutant of revision 2: ID bit 0 stuck at 1

--- a/rtl/top/dfu_apb_regs.sv
+++ b/rtl/top/dfu_apb_regs.sv
@@ -39,7 +39,7 @@
 
   // Revision 2. DFU_ID in the package keeps revision 1's value, because the
   // partitions are built from that package and their views must not change.
-  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [7:0] REVISION = 8'h03;
 
   // Access decode
   logic write_done;
