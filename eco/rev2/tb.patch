--- a/tb/dfu_l2_model.sv
+++ b/tb/dfu_l2_model.sv
@@ -35,6 +35,18 @@
   bit stale = 0;
   int line_latency [line_t];
 
+  // Beats that carry an error: 0 the first only, 1 the second only, 2 both, -1 at random.
+  // With error_noise, l2_fill_error is random in every cycle without a beat.
+  int error_pick = -1;
+  bit error_noise = 0;
+
+  // Error beats forced onto the pins, for FILL_ERROR around link-down: a first beat in
+  // every cycle from now until the link has gone down and come up again, and in that
+  // first cycle up only with force_at_rise
+  bit force_until_rise = 0;
+  bit force_at_rise = 0;
+  bit force_seen_down;
+
   // Counts since the last rise of l2_link_up
   int request_owed;
   int beat_credits;
@@ -156,7 +168,7 @@
       read.ready = cycle + longint'(error_latency);
     end
     if (is_error(read.line)) begin
-      pick = $urandom_range(2, 0);
+      pick = error_pick >= 0 ? error_pick : $urandom_range(2, 0);
       read.error_first = (pick != 1);
       read.error_second = (pick != 0);
     end
@@ -236,6 +248,9 @@
         l2_fill_tag = 6'($urandom_range(3, 0));
         l2_fill_last = 1'($urandom);
       end
+      if (stale && error_noise) begin
+        l2_fill_error = 1'($urandom);
+      end
     end else begin
       if (!link) begin
         request_owed = 0;
@@ -286,6 +301,34 @@
         end
       end
     end
+
+    if (error_noise && l2_fill_valid !== 1'b1) begin
+      l2_fill_error = 1'($urandom);
+    end
+
+    // Forced error beats
+    if (force_until_rise) begin
+      if (l2_link_up !== 1'b1) begin
+        force_seen_down = 1'b1;
+      end
+      if (force_seen_down && l2_link_up === 1'b1) begin
+        force_until_rise = 1'b0;
+        force_seen_down = 1'b0;
+      end
+      if (force_until_rise || force_at_rise) begin
+        l2_fill_valid = 1'b1;
+        l2_fill_last = 1'b0;
+        l2_fill_error = 1'b1;
+      end
+      if (!force_until_rise) begin
+        force_at_rise = 1'b0;
+      end
+    end
+
+    // Reference of STATUS.FILL_ERROR, from what the DUT takes at the next rising edge
+    if (settled && l2_link_up === 1'b1 && l2_fill_valid === 1'b1 && l2_fill_error === 1'b1) begin
+      note_error_beat($realtime + fill_error_clk_ns / 2.0);
+    end
   end
 
 endmodule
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
@@ -168,6 +168,9 @@
   bit     ready_armed;
   bit     apb_wait_allowed;
 
+  // Rising pclk edge at which the last read's data was registered
+  realtime apb_data_edge;
+
   // ------------------------------------------------------------------
   // Clocks
 
@@ -178,6 +181,8 @@
     void'($value$plusargs("timeout=%d", timeout_cycles));
     void'($urandom(seed));
     salt = 32'h5eed_0000 + 32'(seed);
+    fill_error_clk_ns = clk_period;
+    fill_error_pclk_ns = pclk_period;
     fork
       forever begin
         #(clk_period / 2.0);
@@ -416,6 +421,7 @@
       @(negedge pclk);
     end
     read_data = apb_prdata;
+    apb_data_edge = $realtime - 0.75 * pclk_period;
     error = apb_pslverr;
     @(negedge pclk);
     apb_psel = 1'b0;
@@ -447,8 +453,24 @@
     if (expect_error && data !== 32'b0) begin
       fail($sformatf("APB read of unmapped %03h returned %08h, not zero", address, data));
     end
+    if (address == ADDR_STATUS && !expect_error) begin
+      check_fill_error(data, "a read of STATUS");
+    end
   endtask
 
+  // STATUS bits 31:3 against the reference, for a read whose data was registered at apb_data_edge
+  function automatic void check_fill_error(logic [31:0] data, string what);
+    int expected;
+    if (data[31:4] !== '0) begin
+      fail($sformatf("STATUS reads %08h in %s, with bits above FILL_ERROR set", data, what));
+    end
+    expected = fill_error_expected(apb_data_edge);
+    if (expected >= 0 && data[3] !== 1'(expected)) begin
+      fail($sformatf("STATUS.FILL_ERROR reads %b in %s, expected %0d (%0d error beats taken, last change %0.1f to %0.1f ns, read at %0.1f ns)",
+                     data[3], what, expected, error_beats, fill_error_from, fill_error_until, apb_data_edge));
+    end
+  endfunction
+
   task automatic apb_expect(logic [11:0] address, logic [31:0] value, string what);
     logic [31:0] data;
     apb_read(address, data);
@@ -566,6 +588,7 @@
     end
     @(negedge clk);
     rst_n = 1'b0;
+    note_core_reset($realtime);
     in_core_reset = 1'b1;
     clocks(length);
     expect_queue.delete();
@@ -586,6 +609,7 @@
   task automatic short_core_reset(int length);
     @(negedge clk);
     rst_n = 1'b0;
+    note_core_reset($realtime);
     in_core_reset = 1'b1;
     repeat (length) @(negedge clk);
     rst_n = 1'b1;
@@ -634,8 +658,12 @@
   endtask
 
   task automatic finish_test();
+    logic [31:0] data;
     check_quiet();
     check_counters();
+    while ($realtime <= fill_error_until) @(posedge clk);
+    apb_read(ADDR_STATUS, data);
+    $display("fill error: %0d error beats taken, STATUS.FILL_ERROR %b", error_beats, data[3]);
     $display("%0d queries, %0d results, %0d faults, %0d instance fetches, %0d descriptor fetches, %0d fills",
              accepted_count, delivered_count, fault_count, l2.instance_requests, l2.descriptor_requests, l2.fills);
     $display("BENCH PASS");
@@ -1520,6 +1548,210 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Revision 2: STATUS.FILL_ERROR and the revision byte of ID
+
+  bit      stream_stop;
+  bit      stream_running;
+  int      stream_reads;
+  realtime first_set_read;
+
+  // Reads STATUS once the last change of FILL_ERROR has had time to cross, and
+  // checks the bit and the reference against the expected value
+  task automatic expect_fill_error(bit value, string what);
+    logic [31:0] data;
+    while ($realtime <= fill_error_until) @(posedge clk);
+    if (fill_error != value) begin
+      fail($sformatf("reference holds FILL_ERROR %b %s, the test expects %b", fill_error, what, value));
+    end
+    apb_read(ADDR_STATUS, data);
+    if (data[3] !== value) begin
+      fail($sformatf("STATUS.FILL_ERROR reads %b %s, expected %b", data[3], what, value));
+    end
+  endtask
+
+  // STATUS with every bit, once the status synchronizers have settled
+  task automatic expect_status(logic [31:0] value, string what);
+    while ($realtime <= fill_error_until) @(posedge clk);
+    clocks(40);
+    apb_expect(ADDR_STATUS, value, what);
+  endtask
+
+  // Back-to-back reads of STATUS, two pclk cycles each, until stream_stop. Each read is
+  // checked against the reference at the edge that registered its data.
+  task automatic status_stream();
+    stream_running = 1'b1;
+    @(negedge pclk);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = ADDR_STATUS;
+    while (!stream_stop) begin
+      @(negedge pclk);
+      apb_penable = 1'b1;
+      #(pclk_period / 4.0);
+      if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
+        fail("read of STATUS in a stream without pready or with pslverr");
+      end
+      apb_data_edge = $realtime - 0.75 * pclk_period;
+      check_fill_error(apb_prdata, "a stream of reads");
+      stream_reads++;
+      if (apb_prdata[3] === 1'b1 && fill_error_set_at > 0 && first_set_read < 0) begin
+        first_set_read = apb_data_edge;
+      end
+      @(negedge pclk);
+      apb_penable = 1'b0;
+    end
+    apb_psel = 1'b0;
+    apb_paddr = 12'($urandom);
+    stream_running = 1'b0;
+  endtask
+
+  // An error fill on a line of region 5, with the error on the beats that pick selects
+  task automatic error_fill(int pick, logic [31:0] index);
+    line_t line;
+    line = region_line(5, index);
+    l2.error_pick = pick;
+    set_error(line, 1'b1);
+    push(region_query(5, index, 8'hff));
+    wait_idle();
+    set_error(line, 1'b0);
+    l2.error_pick = -1;
+  endtask
+
+  task automatic test_fill_error();
+    logic [31:0] data;
+    realtime     shortest;
+    realtime     longest;
+
+    apb_expect(ADDR_ID, ID_VALUE, "ID");
+    expect_status(32'h3, "STATUS after power-up");
+
+    // No error beat. l2_fill_error is random while no beat is driven, and the stale beats
+    // of the core reset carry it too, while the link is down.
+    l2.error_noise = 1'b1;
+    l2.stale = 1'b1;
+    l2.latency = 20;
+    l2.jitter = 20;
+    for (int i = 0; i < 300; i++) push(region_query(i % 8, $urandom_range(300, 0), 8'($urandom)));
+    clocks(150);
+    core_reset(20);
+    wait_ready();
+    wait_idle();
+    expect_status(32'h3, "STATUS after traffic and a core reset with no error beat");
+    l2.error_noise = 1'b0;
+    l2.stale = 1'b0;
+
+    // The error on the first beat only, then on the second only. A core reset clears it.
+    error_fill(0, 40);
+    expect_status(32'hb, "STATUS after an error on the first beat only");
+    core_reset(12);
+    expect_fill_error(1'b0, "after a core reset");
+    wait_ready();
+    error_fill(1, 41);
+    expect_status(32'hb, "STATUS after an error on the second beat only");
+
+    // Set and clear against reads two pclk cycles apart, with the fill's error beat and
+    // the core reset swept over the pclk period
+    shortest = 1.0e9;
+    longest = 0.0;
+    for (int step = 0; step < 20; step++) begin
+      core_reset(12);
+      wait_ready();
+      l2.latency = 10 + step;
+      stream_stop = 1'b0;
+      first_set_read = -1.0;
+      fork
+        status_stream();
+      join_none
+      clocks(30 + 7 * step);
+      error_fill($urandom_range(2, 0), 60 + step);
+      while ($realtime <= fill_error_until + 2.0 * pclk_period) @(posedge clk);
+      if (first_set_read < 0) fail("FILL_ERROR never read as set in a stream of reads");
+      if (first_set_read - fill_error_set_at < shortest) shortest = first_set_read - fill_error_set_at;
+      if (first_set_read - fill_error_set_at > longest) longest = first_set_read - fill_error_set_at;
+      clocks(step);
+      core_reset(12);
+      while ($realtime <= fill_error_until + 2.0 * pclk_period) @(posedge clk);
+      stream_stop = 1'b1;
+      wait (!stream_running);
+    end
+    $display("fill error lag: first read as set %0.1f to %0.1f ns after the beat, %0d reads in the streams",
+             shortest, longest, stream_reads);
+    wait_ready();
+
+    // Error beats in every cycle from rst_n falling to the last cycle that the link is
+    // down: the cycle it goes down, the first after the reset ends and the last before it
+    // comes up. None may set the flag, and the beats while the reset travels in are
+    // taken back by it.
+    @(negedge clk);
+    l2.force_until_rise = 1'b1;
+    core_reset(12);
+    while (l2.force_until_rise) @(posedge clk);
+    expect_fill_error(1'b0, "after error beats in every cycle that the link was down");
+
+    // One error beat in the first cycle that the link is up
+    @(negedge clk);
+    l2.force_until_rise = 1'b1;
+    l2.force_at_rise = 1'b1;
+    core_reset(12);
+    while (l2.force_until_rise || l2.force_at_rise) @(posedge clk);
+    expect_fill_error(1'b1, "after an error beat in the first cycle that the link was up");
+
+    // That beat left a fill buffer entry without its second beat, which the next core
+    // reset drops
+    core_reset(12);
+    expect_fill_error(1'b0, "after a core reset");
+    wait_ready();
+
+    // APB reset alone in mid-traffic. The flag belongs to the core and stays, and so does
+    // LINK_UP. An access in the first cycle after the reset waits and then reads it.
+    error_fill(2, 42);
+    expect_status(32'hb, "STATUS after an error on both beats");
+    ready_percent = 70;
+    for (int i = 0; i < 300; i++) push(region_query(i % 8, $urandom_range(300, 0), 8'($urandom)));
+    clocks(150);
+    apb_reset(6);
+    apb_wait_allowed = 1'b1;
+    apb_read(ADDR_STATUS, data);
+    apb_wait_allowed = 1'b0;
+    if (data[3] !== 1'b1) fail("STATUS.FILL_ERROR cleared by an APB reset alone");
+    if (data[2:1] !== 2'b01) fail($sformatf("STATUS reads %08h right after an APB reset, LINK_UP low or COMMIT set", data));
+    wait_idle();
+    ready_percent = 100;
+
+    // A commit with the flag set: COMMIT and FILL_ERROR side by side
+    commit();
+    expect_status(32'hb, "STATUS after a commit with FILL_ERROR set");
+
+    // Core reset alone in mid-traffic, long enough that the first access after it must
+    // see the flag clear, then a shorter one with the flag set again
+    ready_percent = 70;
+    for (int i = 0; i < 300; i++) push(region_query(i % 8, $urandom_range(300, 0), 8'($urandom)));
+    clocks(150);
+    core_reset(40);
+    apb_wait_allowed = 1'b1;
+    apb_read(ADDR_STATUS, data);
+    apb_wait_allowed = 1'b0;
+    if (data[3] !== 1'b0) fail("STATUS.FILL_ERROR still set in the first access after a core reset");
+    if (data[0] !== 1'b0) fail("STATUS.READY set in the first access after a core reset");
+    wait_ready();
+    wait_idle();
+    error_fill(0, 43);
+    for (int i = 0; i < 300; i++) push(region_query(i % 8, $urandom_range(300, 0), 8'($urandom)));
+    clocks(150);
+    core_reset(20);
+    apb_wait_allowed = 1'b1;
+    apb_read(ADDR_STATUS, data);
+    apb_wait_allowed = 1'b0;
+    wait_ready();
+    ready_percent = 100;
+    for (int i = 0; i < 100; i++) push(region_query(i % 8, i, 8'($urandom)));
+    wait_idle();
+    expect_status(32'h3, "STATUS after a core reset in mid-traffic");
+    finish_test();
+  endtask
+
+  // ------------------------------------------------------------------
 
   // Each test runs in a process of its own, which keeps the generated code of each small
   bit powered = 1'b0;
@@ -1611,4 +1843,12 @@
     end
   end
 
+  initial begin
+    wait (powered);
+    if (test_name == "fill_error") begin
+      known = 1'b1;
+      test_fill_error();
+    end
+  end
+
 endmodule
