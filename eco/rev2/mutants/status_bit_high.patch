Mutant of revision 2: STATUS bit 3 stuck at 1

--- a/rtl/top/dfu_apb_regs.sv
+++ b/rtl/top/dfu_apb_regs.sv
@@ -172,7 +172,7 @@
       ADDR_CONTROL: read_data[0] = commit_pending || commit_req;
       ADDR_HEAP_BASE_LO: read_data = heap_base_low;
       ADDR_HEAP_BASE_HI: read_data[LINE_WIDTH-33:0] = heap_base_high;
-      ADDR_STATUS: read_data[3:0] = {fill_error_sync, commit_pending || !commit_idle, link_sync, ready_sync};
+      ADDR_STATUS: read_data[3:0] = {1'b1, commit_pending || !commit_idle, link_sync, ready_sync};
       ADDR_QUERY_COUNT: read_data = counter_copy[0];
       ADDR_RESULT_COUNT: read_data = counter_copy[1];
       ADDR_HIT_COUNT: read_data = counter_copy[2];
