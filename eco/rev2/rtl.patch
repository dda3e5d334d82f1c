--- a/rtl/top/dfu_fill_buffer.sv
+++ b/rtl/top/dfu_fill_buffer.sv
@@ -31,7 +31,10 @@
   output logic [FETCH_TAG_WIDTH-1:0]  filled_tag,
   output logic                        filled_error,
   output logic [FILL_INDEX_WIDTH-1:0] filled_index,
-  output logic [DESC_WIDTH-1:0]       filled_desc
+  output logic [DESC_WIDTH-1:0]       filled_desc,
+
+  // Any error beat since the core reset, for STATUS.FILL_ERROR
+  output logic                        fill_error_flag
 );
 
   localparam int CREDIT_WIDTH = $clog2(FILL_BEAT_CREDITS) + 1;
@@ -187,6 +190,15 @@
     filled_index <= current_entry;
   end
 
+  // Sticky fill error
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      fill_error_flag <= 1'b0;
+    end else if (beat && l2_fill_error) begin
+      fill_error_flag <= 1'b1;
+    end
+  end
+
   // Beat credits, two per released entry, one pulse a cycle
   logic [CREDIT_WIDTH-1:0] credits_owed;
   logic [1:0]              releases;
--- a/rtl/top/dfu_apb_regs.sv
+++ b/rtl/top/dfu_apb_regs.sv
@@ -33,9 +33,14 @@
 
   // Status levels from the core
   input  logic                           core_ready,
-  input  logic                           core_link_up
+  input  logic                           core_link_up,
+  input  logic                           core_fill_error
 );
 
+  // Revision 2. DFU_ID in the package keeps revision 1's value, because the
+  // partitions are built from that package and their views must not change.
+  localparam logic [7:0] REVISION = 8'h02;
+
   // Access decode
   logic write_done;
   logic read_setup;
@@ -147,6 +152,14 @@
     .data_out(link_sync)
   );
 
+  logic fill_error_sync;
+
+  dfu_sync u_fill_error_sync (
+    .clk(pclk),
+    .data_in(core_fill_error),
+    .data_out(fill_error_sync)
+  );
+
   // Read decode
   logic [31:0] read_data;
   logic        address_error;
@@ -155,11 +168,11 @@
     read_data = '0;
     address_error = 1'b0;
     case (apb_paddr)
-      ADDR_ID: read_data = DFU_ID;
+      ADDR_ID: read_data = {DFU_ID[31:8], REVISION};
       ADDR_CONTROL: read_data[0] = commit_pending || commit_req;
       ADDR_HEAP_BASE_LO: read_data = heap_base_low;
       ADDR_HEAP_BASE_HI: read_data[LINE_WIDTH-33:0] = heap_base_high;
-      ADDR_STATUS: read_data[2:0] = {commit_pending || !commit_idle, link_sync, ready_sync};
+      ADDR_STATUS: read_data[3:0] = {fill_error_sync, commit_pending || !commit_idle, link_sync, ready_sync};
       ADDR_QUERY_COUNT: read_data = counter_copy[0];
       ADDR_RESULT_COUNT: read_data = counter_copy[1];
       ADDR_HIT_COUNT: read_data = counter_copy[2];
--- a/rtl/top/dfu_top.sv
+++ b/rtl/top/dfu_top.sv
@@ -302,6 +302,8 @@
     .l2_req_credit(l2_req_credit)
   );
 
+  logic fill_error_flag;
+
   dfu_fill_buffer u_fill_buffer (
     .clk(clk),
     .reset_n(core_reset_n),
@@ -321,7 +323,8 @@
     .filled_tag(filled_tag),
     .filled_error(filled_error),
     .filled_index(filled_index),
-    .filled_desc(filled_desc)
+    .filled_desc(filled_desc),
+    .fill_error_flag(fill_error_flag)
   );
 
   // Configuration and counters
@@ -382,7 +385,8 @@
     .counter_ack(counter_ack),
     .counter_snapshot(counter_snapshot),
     .core_ready(query_ready),
-    .core_link_up(l2_link_up)
+    .core_link_up(l2_link_up),
+    .core_fill_error(fill_error_flag)
   );
 
   // The top's own chains are stitched by the flow
