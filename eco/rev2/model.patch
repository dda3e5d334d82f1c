--- a/tb/dfu_ref_pkg.sv
+++ b/tb/dfu_ref_pkg.sv
@@ -158,4 +158,62 @@
     return {status, query_ray_id(query), record};
   endfunction
 
+  // STATUS.FILL_ERROR (revision 2). An error beat taken while the link is up sets the
+  // core's flag, and a core reset clears it within six cycles of rst_n falling. A change
+  // at time T is seen by a read whose setup phase ends more than three pclk periods after
+  // T, and by none that ends within two, so the bench allows either value in between.
+  real     fill_error_clk_ns = 1.0;
+  real     fill_error_pclk_ns = 10.0;
+  bit      fill_error;
+  bit      fill_error_old;
+  realtime fill_error_from = -1.0;
+  realtime fill_error_until = -1.0;
+  realtime fill_error_set_at = -1.0;
+  realtime core_reset_fall = -1.0e6;
+  int      error_beats;
+
+  // A change of the flag somewhere between start and stop. A pulse is a set that a core
+  // reset already under way takes back, so only its window counts.
+  function automatic void fill_error_change(bit value, realtime start, realtime stop, bit pulse);
+    realtime first;
+    realtime last;
+    if (value == fill_error && !pulse) return;
+    first = start + 2.0 * fill_error_pclk_ns;
+    last = stop + 3.0 * fill_error_pclk_ns;
+    if (first <= fill_error_until) begin
+      if (first < fill_error_from) fill_error_from = first;
+      if (last > fill_error_until) fill_error_until = last;
+    end else begin
+      fill_error_old = fill_error;
+      fill_error_from = first;
+      fill_error_until = last;
+    end
+    if (!pulse) begin
+      fill_error = value;
+      if (value) fill_error_set_at = start;
+    end
+  endfunction
+
+  // An error beat taken at the rising edge at time taken_at
+  function automatic void note_error_beat(realtime taken_at);
+    error_beats++;
+    if (taken_at <= core_reset_fall + 6.0 * fill_error_clk_ns) begin
+      fill_error_change(1'b0, taken_at, core_reset_fall + 6.0 * fill_error_clk_ns, 1'b1);
+    end else begin
+      fill_error_change(1'b1, taken_at, taken_at, 1'b0);
+    end
+  endfunction
+
+  function automatic void note_core_reset(realtime fall);
+    core_reset_fall = fall;
+    fill_error_change(1'b0, fall, fall + 6.0 * fill_error_clk_ns, 1'b0);
+  endfunction
+
+  // Expected bit for a read whose setup phase ended at data_edge: 0 or 1, or -1 for either
+  function automatic int fill_error_expected(realtime data_edge);
+    if (data_edge > fill_error_until) return int'(fill_error);
+    if (data_edge <= fill_error_from) return int'(fill_error_old);
+    return -1;
+  endfunction
+
 endpackage
