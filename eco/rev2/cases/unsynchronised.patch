Rejection case of the fill_error run: STATUS.FILL_ERROR read straight from the core's flag

--- a/rtl/top/dfu_apb_regs.sv
+++ b/rtl/top/dfu_apb_regs.sv
@@ -172,7 +172,7 @@
       ADDR_CONTROL: read_data[0] = commit_pending || commit_req;
       ADDR_HEAP_BASE_LO: read_data = heap_base_low;
       ADDR_HEAP_BASE_HI: read_data[LINE_WIDTH-33:0] = heap_base_high;
-      ADDR_STATUS: read_data[3:0] = {fill_error_sync, commit_pending || !commit_idle, link_sync, ready_sync};
+      ADDR_STATUS: read_data[3:0] = {core_fill_error, commit_pending || !commit_idle, link_sync, ready_sync};
       ADDR_QUERY_COUNT: read_data = counter_copy[0];
       ADDR_RESULT_COUNT: read_data = counter_copy[1];
       ADDR_HIT_COUNT: read_data = counter_copy[2];
