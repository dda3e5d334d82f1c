// Top-level testbench of dfu_top, checked against the reference model in dfu_ref_pkg
module dfu_tb;
  import dfu_ref_pkg::*;

  // Clocks and resets
  real  clk_period = 1.0;
  real  pclk_period = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;

  // Ports
  logic         query_valid;
  query_t       query_data;
  logic         query_ready;
  logic         result_valid;
  result_t      result_data;
  logic         result_ready;
  logic         l2_req_valid;
  logic [47:0]  l2_req_data;
  logic         l2_req_credit;
  logic         l2_link_up;
  logic         l2_fill_valid;
  logic [255:0] l2_fill_data;
  logic [5:0]   l2_fill_tag;
  logic         l2_fill_last;
  logic         l2_fill_error;
  logic         l2_fill_credit;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  dfu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .preset_n(preset_n),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_ready(query_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_ready(result_ready),
    .l2_req_valid(l2_req_valid),
    .l2_req_data(l2_req_data),
    .l2_req_credit(l2_req_credit),
    .l2_link_up(l2_link_up),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_data(l2_fill_data),
    .l2_fill_tag(l2_fill_tag),
    .l2_fill_last(l2_fill_last),
    .l2_fill_error(l2_fill_error),
    .l2_fill_credit(l2_fill_credit),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  dfu_l2_model l2 (
    .clk(clk),
    .l2_link_up(l2_link_up),
    .l2_req_valid(l2_req_valid),
    .l2_req_data(l2_req_data),
    .l2_req_credit(l2_req_credit),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_data(l2_fill_data),
    .l2_fill_tag(l2_fill_tag),
    .l2_fill_last(l2_fill_last),
    .l2_fill_error(l2_fill_error),
    .l2_fill_credit(l2_fill_credit),
    .settled(settled)
  );

  // APB register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_HEAP_BASE_LO = 12'h008;
  localparam logic [11:0] ADDR_HEAP_BASE_HI = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_QUERY_COUNT = 12'h020;
  localparam logic [11:0] ADDR_RESULT_COUNT = 12'h024;
  localparam logic [11:0] ADDR_HIT_COUNT = 12'h028;
  localparam logic [11:0] ADDR_MISS_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_DESC_MISS_COUNT = 12'h030;
  localparam logic [11:0] ADDR_FAULT_COUNT = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h4446_5502;

  // Timing rules of the reset and init sequence
  localparam int RESET_SETTLE = 7;
  localparam int LINK_DELAY = 16;
  localparam int LINK_RISE_LIMIT = 32;
  localparam int SWEEP_CYCLES = 260;
  localparam int READY_LIMIT = 4000;
  localparam int SLOTS = 64;

  string  test_name = "random";
  int     seed = 1;
  longint timeout_cycles = 400000;
  int     stall_limit = 6000;

  // Query driver
  typedef struct {
    query_t data;
    int     gap;
    bit     fault;
  } send_t;

  send_t  send_queue [$];
  int     gap_left;

  // Scoreboard
  typedef struct {
    result_t result;
    query_t  query;
    longint  accepted;
  } expect_t;

  expect_t expect_queue [$];
  int      accepted_count;
  int      delivered_count;
  int      fault_count;
  query_t  first_query;
  longint  last_progress;
  bit      in_core_reset;
  longint  watched [logic [23:0]];

  // Result sink
  int ready_percent = 100;
  bit ready_block = 1'b0;
  int ready_toggle = 0;
  bit was_stalled = 1'b0;
  result_t stalled_data;

  // Model of the APB registers, and the commit in flight
  line_t apb_heap_base;
  bit    commit_pending;
  int    ready_low_run;

  // Reset bookkeeping
  int     reset_low_cycles;
  int     preset_low_cycles;
  longint link_drop_deadline;
  bit     link_seen_low;
  longint core_reset_release;
  longint link_rise_cycle;
  longint ready_rise_cycle;
  bit     watch_link;
  bit     watch_ready;
  bit     link_armed;
  bit     settled = 1'b0;
  bit     ready_armed;
  bit     apb_wait_allowed;

  // Rising pclk edge at which the last read's data was registered
  realtime apb_data_edge;

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout=%d", timeout_cycles));
    void'($urandom(seed));
    salt = 32'h5eed_0000 + 32'(seed);
    fill_error_clk_ns = clk_period;
    fill_error_pclk_ns = pclk_period;
    fork
      forever begin
        #(clk_period / 2.0);
        if (!clk) clk_rise_time = $realtime;
        clk = ~clk;
      end
      begin
        #(pclk_period * real'($urandom_range(90, 10)) / 100.0);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
    join_none
  end

  // Watchdogs
  always @(posedge clk) begin
    cycle++;
    if (cycle > timeout_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, timeout_cycles));
    end
    if (cycle - last_progress > stall_limit && (expect_queue.size() > 0 || send_queue.size() > 0) && !in_core_reset) begin
      fail($sformatf("no query accepted and no result delivered for %0d cycles (%0d results outstanding, %0d queries waiting)",
                     stall_limit, expect_queue.size(), send_queue.size()));
    end
  end

  // ------------------------------------------------------------------
  // Query driver and scoreboard

  initial begin
    query_valid = 1'b0;
    query_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  function automatic void push(query_t data, int gap = 0, bit fault = 1'b0);
    send_t item;
    item.data = data;
    item.gap = gap;
    item.fault = fault;
    if (send_queue.size() == 0) begin
      gap_left = gap;
    end
    send_queue.push_back(item);
  endfunction

  function automatic query_t new_query(logic [31:0] heap_index, logic [31:0] instance_index, logic [7:0] ray_mask);
    query_t query;
    query = make_query(24'($urandom), heap_index, instance_index, ray_mask);
    return query;
  endfunction

  // Ports are driven and sampled at the falling edge, half a cycle from the edge that
  // the DUT uses, to avoid races with its clock tree in gate-level runs.
  always @(negedge clk) begin
    if (send_queue.size() > 0 && gap_left == 0) begin
      query_valid = 1'b1;
      query_data = send_queue[0].data;
    end else begin
      query_valid = 1'b0;
      query_data = {$urandom, $urandom, $urandom};
    end

    if (query_valid === 1'b1 && query_ready === 1'b1) begin
      expect_t item;
      if (send_queue.size() == 0 || send_queue[0].data !== query_data) begin
        fail("query accepted that the driver was not offering");
      end
      item.query = query_data;
      item.result = expected_result(query_data, send_queue[0].fault);
      item.accepted = cycle;
      expect_queue.push_back(item);
      if (accepted_count == 0) first_query = query_data;
      accepted_count++;
      last_progress = cycle;
      void'(send_queue.pop_front());
      gap_left = send_queue.size() > 0 ? send_queue[0].gap : 0;
    end else if (query_valid !== 1'b1 && gap_left > 0) begin
      gap_left--;
    end
  end

  function automatic string describe(result_t result);
    return $sformatf("ray %06h status %02h record %h", result[535:512], result[543:536], result[511:0]);
  endfunction

  always @(negedge clk) begin
    if (ready_block) begin
      result_ready = 1'b0;
    end else if (ready_toggle > 0) begin
      result_ready = ((cycle / ready_toggle) % 2) == 0;
    end else begin
      result_ready = ($urandom_range(99, 0) < ready_percent);
    end

    // Outputs start unknown or random and are judged only once the power-up reset has reached them
    if (settled && result_valid === 1'b1 && result_ready === 1'b1) begin
      expect_t item;
      if (expect_queue.size() == 0) begin
        fail($sformatf("result with no query outstanding: %s", describe(result_data)));
      end
      item = expect_queue.pop_front();
      if (result_data !== item.result) begin
        $display("query    heap %08h instance %08h mask %02h ray %06h, accepted at cycle %0d",
                 query_heap_index(item.query), query_instance_index(item.query), query_ray_mask(item.query),
                 query_ray_id(item.query), item.accepted);
        $display("expected %s", describe(item.result));
        $display("got      %s", describe(result_data));
        if (result_data[535:512] !== item.result[535:512]) begin
          fail("result out of order or ray_id wrong");
        end else if (result_data[543:536] !== item.result[543:536]) begin
          fail("result status wrong");
        end else begin
          fail("result record wrong");
        end
      end
      delivered_count++;
      if (watched.exists(result_data[535:512])) watched[result_data[535:512]] = cycle;
      if (item.result[543:536] == STATUS_FAULT) fault_count++;
      last_progress = cycle;
    end

    // A stalled result holds until taken
    if (was_stalled && !in_core_reset) begin
      if (result_valid !== 1'b1) begin
        fail("result_valid dropped while result_ready was low");
      end
      if (result_data !== stalled_data) begin
        fail("result_data changed while result_ready was low");
      end
    end
    was_stalled = settled && (result_valid === 1'b1) && (result_ready !== 1'b1) && rst_n === 1'b1;
    stalled_data = result_data;
  end

  // ------------------------------------------------------------------
  // Ports in reset, link-up and ready timing, commits

  always @(negedge clk) begin
    reset_low_cycles = (rst_n === 1'b0) ? reset_low_cycles + 1 : 0;
    if (reset_low_cycles == 1) begin
      link_drop_deadline = cycle + RESET_SETTLE;
      link_seen_low = 1'b0;
    end
    if (l2_link_up === 1'b0) link_seen_low = 1'b1;
    if (link_drop_deadline > 0 && cycle >= link_drop_deadline) begin
      if (!link_seen_low) fail("l2_link_up did not fall within six cycles of rst_n falling");
      link_drop_deadline = 0;
    end
    if (reset_low_cycles >= RESET_SETTLE) begin
      settled = 1'b1;
      if (query_ready !== 1'b0) fail("query_ready not low in core reset");
      if (result_valid !== 1'b0) fail("result_valid not low in core reset");
      if (l2_req_valid !== 1'b0) fail("l2_req_valid not low in core reset");
      if (l2_link_up !== 1'b0) fail("l2_link_up not low in core reset");
      if (l2_fill_credit !== 1'b0) fail("l2_fill_credit not low in core reset");
    end

    // A rise counts once the reset has been seen at the output
    if (watch_link && l2_link_up === 1'b0) link_armed = 1'b1;
    if (watch_ready && query_ready === 1'b0) ready_armed = 1'b1;
    if (watch_link && link_armed && l2_link_up === 1'b1) begin
      link_rise_cycle = cycle;
      watch_link = 1'b0;
      link_armed = 1'b0;
      if (cycle - core_reset_release < LINK_DELAY || cycle - core_reset_release > LINK_RISE_LIMIT) begin
        fail($sformatf("l2_link_up rose %0d cycles after rst_n, outside %0d..%0d",
                       cycle - core_reset_release, LINK_DELAY, LINK_RISE_LIMIT));
      end
    end
    if (!watch_link && !in_core_reset && rst_n === 1'b1 && link_rise_cycle > 0 && l2_link_up !== 1'b1) begin
      fail("l2_link_up fell without a core reset");
    end
    if (watch_ready && ready_armed && query_ready === 1'b1) begin
      ready_rise_cycle = cycle;
      watch_ready = 1'b0;
      ready_armed = 1'b0;
      if (cycle - core_reset_release < SWEEP_CYCLES) begin
        fail($sformatf("query_ready rose %0d cycles after rst_n, before the init sweep could finish",
                       cycle - core_reset_release));
      end
    end

    // The core takes the committed base once it has stopped accepting for a whole sweep
    ready_low_run = (query_ready === 1'b1) ? 0 : ready_low_run + 1;
    if (commit_pending && ready_low_run >= SWEEP_CYCLES - 20) begin
      heap_base = apb_heap_base;
      commit_pending = 1'b0;
    end
  end

  always @(negedge pclk) begin
    preset_low_cycles = (preset_n === 1'b0) ? preset_low_cycles + 1 : 0;
    if (preset_low_cycles >= 4) begin
      if (apb_pready !== 1'b0) fail("apb_pready not low in APB reset");
      if (apb_pslverr !== 1'b0) fail("apb_pslverr not low in APB reset");
      if (apb_prdata !== 32'b0) fail("apb_prdata not zero in APB reset");
    end
  end

  // ------------------------------------------------------------------
  // APB driver

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // Setup and access phases start at falling edges. The response is sampled a quarter
  // period before the rising edge that ends the access, after any decode has settled.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : $urandom;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(pclk_period / 4.0);
      if (apb_pready === 1'b1) break;
      waits++;
      if (!apb_wait_allowed) begin
        fail($sformatf("APB access to %03h has a wait state", address));
      end
      if (waits > 8) begin
        fail($sformatf("APB access to %03h did not complete", address));
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    apb_data_edge = $realtime - 0.75 * pclk_period;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
    if (write && !error) begin
      if (address == ADDR_HEAP_BASE_LO) apb_heap_base[31:0] = write_data;
      if (address == ADDR_HEAP_BASE_HI) apb_heap_base[41:32] = write_data[9:0];
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== expect_error) begin
      fail($sformatf("APB write to %03h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== expect_error) begin
      fail($sformatf("APB read of %03h: pslverr %b, expected %b", address, error, expect_error));
    end
    if (expect_error && data !== 32'b0) begin
      fail($sformatf("APB read of unmapped %03h returned %08h, not zero", address, data));
    end
    if (address == ADDR_STATUS && !expect_error) begin
      check_fill_error(data, "a read of STATUS");
    end
  endtask

  // STATUS bits 31:3 against the reference, for a read whose data was registered at apb_data_edge
  function automatic void check_fill_error(logic [31:0] data, string what);
    int expected;
    if (data[31:4] !== '0) begin
      fail($sformatf("STATUS reads %08h in %s, with bits above FILL_ERROR set", data, what));
    end
    expected = fill_error_expected(apb_data_edge);
    if (expected >= 0 && data[3] !== 1'(expected)) begin
      fail($sformatf("STATUS.FILL_ERROR reads %b in %s, expected %0d (%0d error beats taken, last change %0.1f to %0.1f ns, read at %0.1f ns)",
                     data[3], what, expected, error_beats, fill_error_from, fill_error_until, apb_data_edge));
    end
  endfunction

  task automatic apb_expect(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s (%03h) read %08h, expected %08h", what, address, data, value));
    end
  endtask

  task automatic set_heap_base(line_t base);
    apb_write(ADDR_HEAP_BASE_LO, base[31:0]);
    apb_write(ADDR_HEAP_BASE_HI, {22'b0, base[41:32]});
  endtask

  // Commit the APB base. The reference model takes it at the accept gap of the sweep.
  task automatic commit(bit wait_done = 1'b1);
    logic [31:0] data;
    commit_pending = 1'b1;
    apb_write(ADDR_CONTROL, 32'h1);
    apb_expect(ADDR_CONTROL, 32'h1, "CONTROL.COMMIT right after the commit");
    apb_read(ADDR_STATUS, data);
    if (data[2] !== 1'b1) fail("STATUS.COMMIT not set while a commit runs");
    if (!wait_done) return;
    wait_commit();
  endtask

  task automatic wait_commit();
    logic [31:0] data;
    for (int i = 0; i < 400; i++) begin
      apb_read(ADDR_CONTROL, data);
      if (data == 32'h0) break;
      if (i == 399) fail("CONTROL.COMMIT still set 8 us after the commit");
    end
    wait_ready();
    if (commit_pending) begin
      fail("commit done without a pause of a whole init sweep in query_ready");
    end
  endtask

  // Counters, compared with the bench's own counts since the last core reset
  task automatic check_counters();
    logic [31:0] expected [6];
    logic [11:0] address [6];
    string       name [6];
    logic [31:0] data;

    address = '{ADDR_QUERY_COUNT, ADDR_RESULT_COUNT, ADDR_HIT_COUNT, ADDR_MISS_COUNT, ADDR_DESC_MISS_COUNT, ADDR_FAULT_COUNT};
    name = '{"QUERY_COUNT", "RESULT_COUNT", "HIT_COUNT", "MISS_COUNT", "DESC_MISS_COUNT", "FAULT_COUNT"};
    expected = '{accepted_count, delivered_count, delivered_count - fault_count, l2.instance_requests,
                 l2.descriptor_requests, fault_count};
    for (int c = 0; c < 6; c++) begin
      for (int i = 0; i < 100; i++) begin
        apb_read(address[c], data);
        if (data == expected[c]) break;
        if (i == 99) fail($sformatf("%s reads %0d, expected %0d", name[c], data, expected[c]));
      end
    end
    $display("counters: %0d queries, %0d results, %0d hits, %0d misses, %0d descriptor misses, %0d faults",
             expected[0], expected[1], expected[2], expected[3], expected[4], expected[5]);
  endtask

  // ------------------------------------------------------------------
  // Sequencing

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic clear_counts();
    accepted_count = 0;
    delivered_count = 0;
    fault_count = 0;
    l2.clear_counts();
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (query_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > READY_LIMIT) fail("query_ready did not rise after reset or commit");
    end
  endtask

  task automatic wait_idle(int limit = 60000);
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || expect_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain (%0d results outstanding, %0d queries waiting)",
                       expect_queue.size(), send_queue.size()));
      end
    end
    clocks(30);
  endtask

  // Every credit must be back once the unit is idle
  task automatic check_quiet();
    wait_idle();
    clocks(20);
    if (l2.outstanding() != 0) fail($sformatf("%0d L2 reads outstanding with no query waiting", l2.outstanding()));
    if (l2.request_owed != 0) fail($sformatf("%0d request credits not returned by L2 model", l2.request_owed));
    if (l2.beat_credits != BEAT_CREDITS) begin
      fail($sformatf("DUT holds %0d beat credits while idle", BEAT_CREDITS - l2.beat_credits));
    end
  endtask

  // Core reset at the pin. Results may still leave while the reset travels in, after
  // which the expected queue is dropped. The core copy of the base is reloaded afterward.
  task automatic core_reset(int length);
    if (length < RESET_SETTLE) begin
      fail("core_reset needs the release after the queue is dropped");
    end
    @(negedge clk);
    rst_n = 1'b0;
    note_core_reset($realtime);
    in_core_reset = 1'b1;
    clocks(length);
    expect_queue.delete();
    clear_counts();
    heap_base = apb_heap_base;
    commit_pending = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_release = cycle;
    watch_link = 1'b1;
    watch_ready = 1'b1;
    @(negedge clk);
    in_core_reset = 1'b0;
    last_progress = cycle;
  endtask

  // Short core reset: released before the reset has reached the ports
  task automatic short_core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    note_core_reset($realtime);
    in_core_reset = 1'b1;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    core_reset_release = cycle;
    watch_link = 1'b1;
    watch_ready = 1'b1;
    clocks(RESET_SETTLE);
    expect_queue.delete();
    clear_counts();
    heap_base = apb_heap_base;
    commit_pending = 1'b0;
    in_core_reset = 1'b0;
    last_progress = cycle;
  endtask

  // Released at a rising edge, so that an access started right after has its setup
  // phase in the first cycle out of reset
  task automatic apb_reset(int length);
    @(negedge pclk);
    preset_n = 1'b0;
    repeat (length) @(posedge pclk);
    preset_n = 1'b1;
    apb_heap_base = '0;
  endtask

  task automatic power_up();
    heap_base = '0;
    apb_heap_base = '0;
    clear_counts();
    rst_n = 1'b0;
    preset_n = 1'b0;
    result_ready = 1'b0;
    clocks(20);
    @(negedge pclk);
    preset_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_release = cycle;
    watch_link = 1'b1;
    watch_ready = 1'b1;
    last_progress = cycle;
    wait_ready();
    powered_up = 1'b1;
    clocks(1);
    $display("init: l2_link_up after %0d cycles, query_ready after %0d cycles",
             link_rise_cycle - core_reset_release, ready_rise_cycle - core_reset_release);
  endtask

  task automatic finish_test();
    logic [31:0] data;
    check_quiet();
    check_counters();
    while ($realtime <= fill_error_until) @(posedge clk);
    apb_read(ADDR_STATUS, data);
    $display("fill error: %0d error beats taken, STATUS.FILL_ERROR %b", error_beats, data[3]);
    $display("%0d queries, %0d results, %0d faults, %0d instance fetches, %0d descriptor fetches, %0d fills",
             accepted_count, delivered_count, fault_count, l2.instance_requests, l2.descriptor_requests, l2.fills);
    $display("BENCH PASS");
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Memory layout of the tests
  //
  // Heap indices 0x40..0x47 share one descriptor line and point at eight regions of
  // instance lines, region k starting at line (k+1)<<20, so an instance index gives the
  // bank and set directly. 0x50..0x53 have small counts and 0x60..0x67 sit on an error line.

  function automatic line_t region_base(int region, line_t offset = '0);
    return (line_t'(region + 1) << 20) + offset;
  endfunction

  function automatic void setup_descriptors(line_t base_of_heap, line_t offset = '0);
    for (int k = 0; k < 8; k++) begin
      set_descriptor_at(base_of_heap, 32'h40 + k, region_base(k, offset), 22'h10_0000);
    end
    set_descriptor_at(base_of_heap, 32'h50, region_base(0, offset), 22'd0);
    set_descriptor_at(base_of_heap, 32'h51, region_base(1, offset), 22'd1);
    set_descriptor_at(base_of_heap, 32'h52, region_base(2, offset), 22'd5);
    set_descriptor_at(base_of_heap, 32'h53, region_base(3, offset), 22'd64);
    set_error(base_of_heap + 12, 1'b1);
  endfunction

  function automatic query_t region_query(int region, logic [31:0] index, logic [7:0] mask = 8'hff);
    return new_query(32'h40 + region, index, mask);
  endfunction

  function automatic line_t region_line(int region, logic [31:0] index);
    return instance_line(make_query(24'h0, 32'h40 + region, index, 8'h0));
  endfunction

  // ------------------------------------------------------------------
  // Tests

  // Sustained hits at one query a cycle
  task automatic test_workload();
    int     window_start;
    int     window_end;
    int     accepted_before;
    int     requests_before;
    real    rate;
    logic [31:0] index;

    for (int i = 0; i < 1024; i++) begin
      push(region_query(0, i, 8'($urandom)));
    end
    wait_idle();

    for (int i = 0; i < 4000; i++) begin
      index = $urandom_range(1023, 0);
      if ($urandom_range(3, 0) == 0) index = 32'($urandom_range(15, 0));
      push(region_query(0, index, 8'($urandom)));
    end
    clocks(300);
    window_start = int'(cycle);
    accepted_before = accepted_count;
    requests_before = l2.instance_requests + l2.descriptor_requests;
    clocks(3000);
    window_end = int'(cycle);
    rate = real'(accepted_count - accepted_before) / real'(window_end - window_start);
    if (l2.instance_requests + l2.descriptor_requests != requests_before) begin
      fail("the workload window fetched from L2, so not every query was a hit");
    end
    $display("FIGURE hit_queries_per_cycle %0.3f", rate);
    $display("FIGURE window_start_ns %0.1f", real'(window_start) * clk_period);
    $display("FIGURE window_end_ns %0.1f", real'(window_end) * clk_period);
    finish_test();
  endtask

  // Joins back to back, joiners around the install and around an error fill, set conflicts
  task automatic test_joins();
    int    set;
    line_t line;

    // Back-to-back joins on a miss, then on a hit
    for (int i = 0; i < 24; i++) push(region_query(1, 7, 8'(1 << (i % 8))));
    for (int i = 0; i < 24; i++) push(region_query(1, 7, 8'($urandom)));
    wait_idle();

    // Fill arrival swept over every cycle of the joiners' READ stream, good and error fills
    set = 16;
    for (int error = 0; error < 2; error++) begin
      for (int gap = 0; gap < 3; gap++) begin
        for (int latency = 0; latency < 14; latency++) begin
          l2.latency = latency;
          line = region_line(1, set);
          set_error(line, error != 0);
          for (int i = 0; i < 20; i++) push(region_query(1, set, 8'($urandom)), gap);
          push(region_query(1, set + 1024, 8'($urandom)));
          wait_idle();
          if (!error && l2.requests_per_line[line] != 1) begin
            fail($sformatf("line %h fetched %0d times for one stream of joiners", line, l2.requests_per_line[line]));
          end
          set++;
        end
      end
    end

    // Joiners that arrive after another entry's error fill, while their own entry still
    // fetches. Each phase fills the tracker and joins a third of the lines late.
    l2.latency = 700;
    l2.error_latency = 30;
    for (int phase = 0; phase < 3; phase++) begin
      for (int i = 0; i < 48; i++) begin
        set_error(region_line(6, 64 * phase + i), (i / 16 != phase) && (i % 4 == 1));
      end
      for (int i = 0; i < 48; i++) push(region_query(6, 64 * phase + i, 8'($urandom)));
      for (int i = 16 * phase; i < 16 * phase + 16; i++) begin
        push(region_query(6, 64 * phase + i, 8'($urandom)), i == 16 * phase ? 150 : 0);
      end
      wait_idle();
    end

    // Joiners around an error fill, with the failing entry at each depth of the tracker,
    // and new lines right behind them that may take the entry once it is free. The line
    // is good again afterwards, so an entry left in FAILED shows as a fault.
    l2.latency = 500;
    l2.error_latency = 0;
    for (int depth = 0; depth < tracker_entries; depth += 2) begin
      line = region_line(7, 8192 + 64 * depth + 56);
      set_error(line, 1'b1);
      for (int i = 0; i < depth; i++) push(region_query(7, 64 * depth + i, 8'($urandom)));
      for (int i = 0; i < 16; i++) push(region_query(7, 8192 + 64 * depth + 56, 8'($urandom)));
      for (int i = 48; i < 56; i++) push(region_query(7, 64 * depth + i, 8'($urandom)));
      wait_idle();
      set_error(line, 1'b0);
      for (int i = 0; i < 2; i++) push(region_query(7, 8192 + 64 * depth + 56, 8'($urandom)));
      wait_idle();
    end
    l2.error_latency = -1;

    joins_count_race();
    joins_install_race();
    joins_error_race();
    joins_split_replay();

    // Set conflicts: same bank and set, other tag, in flight together
    l2.latency = 30;
    l2.jitter = 20;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 48; i++) begin
        push(region_query(2, 5 + 1024 * $urandom_range(3, 0), 8'($urandom)), $urandom_range(1, 0));
        push(region_query(2, 6 + 1024 * $urandom_range(1, 0), 8'($urandom)));
      end
      wait_idle();
    end
    finish_test();
  endtask

  // Q0 hits on C, and Q1 reaches F5 around the cycle Q0's HIT is at L7, when C's counts would
  // reach zero without the join. Q2 on D, with C's bank and set, must hold until Q1 is done.
  task automatic joins_count_race();
    logic [31:0] index;
    logic [23:0] ray;
    line_t       c_line;
    line_t       d_line;

    l2.latency = 6;
    l2.jitter = 0;
    for (int distance = 1; distance <= 12; distance++) begin
      index = 400 + distance;
      c_line = region_line(1, index);
      d_line = region_line(1, index + 1024);
      push(region_query(1, index, 8'($urandom)));
      wait_idle();
      ray = 24'hc0_0000 + 24'(distance);
      watched[ray] = 0;
      push(region_query(1, index, 8'($urandom)));
      push(make_query(ray, 32'h41, index, 8'($urandom)), distance - 1);
      push(region_query(1, index + 1024, 8'($urandom)));
      wait_idle();
      if (l2.requests_per_line[c_line] != 1 || l2.requests_per_line[d_line] != 1) begin
        fail($sformatf("C fetched %0d times and D %0d times, expected once each",
                       l2.requests_per_line[c_line], l2.requests_per_line[d_line]));
      end
      if (l2.last_request_cycle[d_line] <= watched[ray]) begin
        fail($sformatf("D fetched in cycle %0d, before Q1 on C completed in cycle %0d",
                       l2.last_request_cycle[d_line], watched[ray]));
      end
      watched.delete(ray);
    end
  endtask

  // Q0 and Q1 on A back to back, and Q2 on A swept up to and past A's INSTALL. A READ that
  // crossed the INSTALL would miss on an intact tag and refetch, so A must be fetched once.
  task automatic joins_install_race();
    logic [31:0] index;
    int          requests_before;

    l2.latency = 0;
    for (int delay = 1; delay <= 40; delay++) begin
      index = 500 + delay;
      requests_before = l2.instance_requests;
      push(region_query(1, index, 8'($urandom)));
      push(region_query(1, index, 8'($urandom)));
      push(region_query(1, index, 8'($urandom)), delay - 1);
      wait_idle();
      if (l2.instance_requests - requests_before != 1) begin
        fail($sformatf("%0d instance fetches for three queries on one line, Q2 %0d cycles behind",
                       l2.instance_requests - requests_before, delay));
      end
    end
  endtask

  // Q0 and Q1 on A, 1 to 7 cycles apart, so Q1 sends its own READ, and A's error fill at
  // L2's shortest turns. At a turn of one cycle the fill reaches the front end 7 cycles after
  // Q0's MISS, in the cycle that Q1's MISS is at L7 when Q1 is 7 cycles behind. The longer
  // turns keep the race covered if the fill path gets shorter.
  task automatic joins_error_race();
    logic [31:0] index;
    line_t       line;
    longint      accepted;
    longint      fault_seen;
    logic [23:0] ray;

    l2.shortest_turn = -1;
    index = 600;
    for (int latency = 0; latency < 4; latency++) begin
      l2.latency = latency;
      l2.error_latency = latency;
      for (int distance = 1; distance <= 7; distance++) begin
        index++;
        line = region_line(1, index);
        set_error(line, 1'b1);
        ray = 24'he0_0000 + 24'(index);
        watched[ray] = 0;
        push(make_query(ray, 32'h41, index, 8'($urandom)));
        push(region_query(1, index, 8'($urandom)), distance - 1);
        push(region_query(1, index + 1024 * 50, 8'($urandom)));
        while (expect_queue.size() == 0 || query_instance_index(expect_queue[0].query) != index) @(posedge clk);
        accepted = expect_queue[0].accepted;
        wait_idle();
        fault_seen = watched[ray];
        watched.delete(ray);
        if (latency == 0 && distance == 7) begin
          $display("error fill race: Q0 fetched %0d cycles after acceptance, fault result %0d cycles after acceptance",
                   l2.last_request_cycle[line] - accepted, fault_seen - accepted);
        end
        set_error(line, 1'b0);
      end
    end
    $display("error fill race: L2 turn of %0d cycles from request to last beat", l2.shortest_turn);
    if (l2.shortest_turn != 1) fail("the error fills of the race did not come back at L2's shortest turn");
    l2.error_latency = -1;
  endtask

  // Replays of one entry split by another entry's slots. B's fill comes first and marks its
  // leader and joiners. A's INSTALL two cycles later marks A's leader, which replays next, and
  // A's last joiner, which replays after B's joiners. Meanwhile A has no READ outstanding but
  // a slot still waiting, so A's entry must stay valid. Y on A's set holds behind A, and with
  // every lower entry held by a slow fetch it would take A's entry if that were freed early.
  task automatic joins_split_replay();
    int          slow;
    int          joiners;
    bit          a_first;
    logic [31:0] round;
    logic [31:0] a_index;
    logic [31:0] b_index;

    l2.latency = 40;
    l2.jitter = 0;
    l2.credit_delay = 1;
    for (int target = 0; target < tracker_entries; target++) begin
      a_first = target < tracker_entries - 1;
      slow = a_first ? target : target - 1;
      joiners = 60 - slow < 16 ? 60 - slow : 16;
      round = 1024 * (target + 1);
      a_index = round + 200;
      b_index = round + 201;
      for (int i = 0; i < slow; i++) begin
        l2.line_latency[region_line(3, round + i)] = 400;
        push(region_query(3, round + i, 8'($urandom)));
      end
      l2.line_latency[region_line(3, a_index)] = a_first ? 46 : 40;
      if (a_first) push(region_query(3, a_index, 8'($urandom)));
      push(region_query(3, b_index, 8'($urandom)));
      if (!a_first) push(region_query(3, a_index, 8'($urandom)));
      for (int i = 0; i < joiners; i++) push(region_query(3, b_index, 8'($urandom)));
      push(region_query(3, a_index, 8'($urandom)));
      push(region_query(3, a_index + 1024 * 100, 8'($urandom)));
      wait_idle();
      l2.line_latency.delete();
    end
    l2.credit_delay = 2;
  endtask

  // Descriptor misses with queries behind them, error descriptor fills, bounds, and a new base
  task automatic test_descriptors();
    line_t       new_base;
    int          requests_before;
    logic [31:0] broken_word;

    set_descriptor(32'h10, region_base(4), 22'h1000);
    set_descriptor(32'h11, region_base(5), 22'h1000);
    set_descriptor(32'h12, region_base(6), 22'h1000);
    set_descriptor(32'h110, region_base(7), 22'h1000);
    set_descriptor(32'h111, region_base(7, 22'h2000), 22'h1000);
    set_descriptor(32'h54, 42'h3ff_ffff_fffe, 22'h3f_ffff);
    set_descriptor(32'h55, region_base(2), 22'h3f_ffff);

    // Same index and neighbouring index behind a descriptor miss. The second query with
    // index 0x10 must use the entry written for the first, so one request serves both.
    for (int latency = 0; latency < 24; latency += 3) begin
      l2.latency = latency;
      requests_before = l2.descriptor_requests;
      push(new_query(32'h10, 1, 8'hff));
      push(new_query(32'h10, 2, 8'hff));
      push(new_query(32'h11, 3, 8'hff));
      push(new_query(32'h12, 4, 8'hff));
      push(new_query(32'h110, 5, 8'hff));
      push(new_query(32'h10, 6, 8'hff));
      push(new_query(32'h111, 7, 8'hff));
      push(new_query(32'h110, 8, 8'hff));
      push(new_query(32'h40, 9, 8'hff));
      wait_idle();
      if (l2.descriptor_requests - requests_before != (latency == 0 ? 8 : 7)) begin
        fail($sformatf("%0d descriptor requests for a pass that needs %0d",
                       l2.descriptor_requests - requests_before, latency == 0 ? 8 : 7));
      end
      // Evict them again for the next pass
      push(new_query(32'h1010, 0, 8'h0));
      push(new_query(32'h1011, 0, 8'h0));
      push(new_query(32'h1012, 0, 8'h0));
      push(new_query(32'h1110, 0, 8'h0));
      push(new_query(32'h1111, 0, 8'h0));
      wait_idle();
    end

    // Error descriptor fill, with a normal query in the next cycle
    for (int latency = 0; latency < 12; latency += 2) begin
      l2.latency = latency;
      push(new_query(32'h60 + latency / 2, 0, 8'hff));
      push(new_query(32'h40, latency, 8'hff));
      push(new_query(32'h61, 1, 8'hff));
      push(new_query(32'h41, latency, 8'hff), 1);
      push(new_query(32'h60, 0, 8'hff));
      push(new_query(32'h66, 0, 8'hff), 2);
      push(new_query(32'h42, latency, 8'hff));
      wait_idle();
    end

    // A broken descriptor tag cell on one word. Each query on that word misses again after
    // its own fill and must end with the fault status after exactly one fetch.
    if ($value$plusargs("desc_tag_broken=%h", broken_word)) begin
      for (int t = 0; t < 3; t++) begin
        set_descriptor({24'(t), broken_word[7:0]}, region_base(2), 22'h1000);
      end
      for (int latency = 0; latency < 24; latency += 6) begin
        l2.latency = latency;
        requests_before = l2.descriptor_requests;
        push(new_query({24'h0, broken_word[7:0]}, 1, 8'hff), 0, 1'b1);
        push(new_query(32'h40, latency + 100, 8'hff));
        push(new_query({24'h0, broken_word[7:0]}, 2, 8'hff), 0, 1'b1);
        push(new_query({24'h0, broken_word[7:0]}, 3, 8'hff), 0, 1'b1);
        push(new_query({24'h1, broken_word[7:0]}, 4, 8'hff), 2, 1'b1);
        push(new_query(32'h41, latency + 100, 8'hff));
        wait_idle();
        if (l2.descriptor_requests - requests_before != 4) begin
          fail($sformatf("%0d descriptor fetches for four queries on a broken tag word, expected 4",
                         l2.descriptor_requests - requests_before));
        end
      end
    end else begin
      $display("note: no +desc_tag_broken given, so the broken descriptor tag cell is not tried");
    end

    // Descriptor misses while the L2 request queue is full and credits come back slowly
    l2.latency = 10;
    l2.credit_delay = 120;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 20; i++) push(new_query(32'h45, 4000 + 40 * round + i, 8'hff));
      for (int i = 0; i < 4; i++) push(new_query(32'h2000 + 64 * round + 8 * i + round, i, 8'hff));
      for (int i = 20; i < 40; i++) push(new_query(32'h45, 4000 + 40 * round + i, 8'hff));
    end
    wait_idle();
    l2.credit_delay = 2;

    // Bounds: count 0, 1, 5, 64, the largest count, and a base that wraps
    l2.latency = 8;
    for (int i = 0; i < 3; i++) push(new_query(32'h50, i, 8'hff));
    for (int i = 0; i < 3; i++) push(new_query(32'h51, i, 8'hff));
    for (int i = 3; i < 8; i++) push(new_query(32'h52, i, 8'hff));
    for (int i = 62; i < 66; i++) push(new_query(32'h53, i, 8'hff));
    push(new_query(32'h53, 32'hffff_ffff, 8'hff));
    push(new_query(32'h53, 32'h8000_0000, 8'hff));
    push(new_query(32'h53, 32'h0000_0040, 8'hff));
    push(new_query(32'h55, 32'h003f_fffe, 8'hff));
    push(new_query(32'h55, 32'h003f_ffff, 8'hff));
    push(new_query(32'h55, 32'h0040_0000, 8'hff));
    for (int i = 0; i < 6; i++) push(new_query(32'h54, i, 8'hff));
    wait_idle();

    // HEAP_BASE written alone changes nothing; after the commit the same index uses the new base
    new_base = 42'h2_0000_1000;
    setup_descriptors(new_base, 42'h400_0000);
    set_descriptor_at(new_base, 32'h10, region_base(4, 42'h400_0000), 22'h1000);
    set_heap_base(new_base);
    for (int i = 0; i < 40; i++) push(new_query(32'h40 + i % 8, i, 8'hff));
    push(new_query(32'h13, 3, 8'hff));
    wait_idle();
    l2.latency = 40;
    l2.jitter = 30;
    for (int i = 0; i < 200; i++) push(new_query(32'h40 + i % 8, 2 * i, 8'($urandom)), $urandom_range(3, 0));
    clocks(60);
    commit(1'b0);
    wait_idle();
    wait_commit();
    for (int i = 0; i < 40; i++) push(new_query(32'h40 + i % 8, i, 8'hff));
    push(new_query(32'h10, 1, 8'hff));
    push(new_query(32'h60, 1, 8'hff));
    wait_idle();
    if (commit_pending) fail("the commit never paused query_ready for an init sweep");
    finish_test();
  endtask

  // Holds at F3 and at F5 in every phase of a back-to-back stream, tracker and reorder buffer full
  task automatic test_holds();
    int    accepted_before;
    int    outstanding_full;
    line_t line;

    for (int i = 0; i < 64; i++) push(region_query(3, i, 8'($urandom)));
    wait_idle();

    // F3: a descriptor miss at position p of a stream, with query_valid held high
    for (int latency = 0; latency < 12; latency += 5) begin
      l2.latency = latency;
      for (int p = 0; p < 10; p++) begin
        for (int i = 0; i < 14; i++) begin
          if (i == p || (p > 5 && i == p + 1)) begin
            set_descriptor(32'h80 + 16 * latency + p + i, region_base(3), 22'h1000);
            push(new_query(32'h80 + 16 * latency + p + i, i + p, 8'($urandom)));
          end else begin
            push(region_query(3, i, 8'($urandom)));
          end
        end
        wait_idle();
      end
    end

    // F5: a set conflict with an entry still fetching, at position p of the stream
    l2.latency = 40;
    for (int p = 0; p < 10; p++) begin
      push(region_query(3, 100 + p, 8'($urandom)));
      for (int i = 0; i < p; i++) push(region_query(3, i, 8'($urandom)));
      push(region_query(3, 100 + p + 1024, 8'($urandom)));
      for (int i = 0; i < 10; i++) push(region_query(3, 20 + i, 8'($urandom)));
      wait_idle();
    end

    // Tracker full: more lines in flight than entries, each with joiners, and error fills
    // arriving while every entry is live
    l2.latency = 300;
    l2.max_instance_outstanding = 0;
    for (int i = 0; i < 64; i++) begin
      if (i % 5 == 3) set_error(region_line(4, i), 1'b1);
    end
    for (int i = 0; i < 48; i++) push(region_query(4, i, 8'($urandom)));
    for (int i = 0; i < 64; i += 2) push(region_query(4, i, 8'($urandom)));
    for (int i = 48; i < 64; i++) push(region_query(4, i, 8'($urandom)));
    for (int i = 0; i < 64; i++) push(region_query(4, i, 8'($urandom)));
    wait_idle();
    for (int i = 0; i < 64; i++) set_error(region_line(4, i), 1'b0);
    $display("tracker: %0d instance fetches outstanding at most", l2.max_instance_outstanding);
    if (l2.max_instance_outstanding != tracker_entries) begin
      fail($sformatf("%0d instance fetches outstanding at most, expected %0d with a full tracker",
                     l2.max_instance_outstanding, tracker_entries));
    end

    // Again with lines of the same sets, so an entry that was never freed shows
    l2.max_instance_outstanding = 0;
    for (int i = 0; i < 64; i++) push(region_query(4, i + 1024, 8'($urandom)));
    wait_idle();
    if (l2.max_instance_outstanding != tracker_entries) begin
      fail($sformatf("%0d instance fetches outstanding at most in the second round, expected %0d",
                     l2.max_instance_outstanding, tracker_entries));
    end

    // Reorder buffer full: results held back while hits keep coming
    l2.latency = 10;
    ready_block = 1'b1;
    for (int i = 0; i < 120; i++) push(region_query(4, i % 64, 8'($urandom)));
    accepted_before = -1;
    while (accepted_before != accepted_count) begin
      accepted_before = accepted_count;
      clocks(100);
    end
    outstanding_full = expect_queue.size();
    $display("reorder buffer: %0d queries accepted while results were held", outstanding_full);
    if (outstanding_full < SLOTS) begin
      fail($sformatf("only %0d queries accepted with results held, so the reorder buffer never filled",
                     outstanding_full));
    end
    ready_block = 1'b0;
    wait_idle();

    // Stall patterns on result_ready with misses and hits mixed
    l2.latency = 15;
    l2.jitter = 10;
    for (int pattern = 0; pattern < 4; pattern++) begin
      ready_toggle = pattern == 1 ? 1 : (pattern == 2 ? 7 : 0);
      ready_percent = pattern == 3 ? 20 : 60;
      for (int i = 0; i < 200; i++) begin
        push(region_query(5, $urandom_range(300, 0), 8'($urandom)), $urandom_range(4, 0) == 0);
      end
      wait_idle();
    end
    ready_toggle = 0;
    ready_percent = 100;
    finish_test();
  endtask

  // Core reset alone in mid-traffic, and a short one while L2 holds a read
  task automatic test_core_reset();
    line_t       base_one;
    line_t       base_two;
    logic [5:0]  held_tag;
    logic [31:0] data;
    longint      release_cycle;

    base_one = 42'h1_2345_6780;
    base_two = 42'h0_0abc_0000;
    setup_descriptors(base_one);
    setup_descriptors(base_two, 42'h800_0000);
    set_heap_base(base_one);
    commit();

    // Traffic with fills and credits in flight, stale link traffic while the link is down
    l2.latency = 30;
    l2.jitter = 30;
    l2.beat_gap = 3;
    l2.stale = 1'b1;
    ready_percent = 70;
    for (int i = 0; i < 400; i++) push(region_query(i % 8, $urandom_range(400, 0), 8'($urandom)));
    clocks(200);
    for (int i = 0; !(l2.in_fill && l2.outstanding() >= 3); i++) begin
      if (i > 5000) fail("no moment with a fill and three reads in flight");
      @(posedge clk);
    end

    // DR6: the APB base moves without a commit, so the reset must load it
    set_heap_base(base_two);
    core_reset(20);
    release_cycle = cycle;
    apb_wait_allowed = 1'b1;
    apb_read(ADDR_STATUS, data);
    apb_wait_allowed = 1'b0;
    if (data[0] !== 1'b0) fail("STATUS.READY set in the first cycles after a core reset");
    wait_ready();
    clocks(40);
    if (l2.descriptor_requests == 0) fail("first query after the core reset did not miss in the descriptor cache");
    if (l2.first_descriptor_line != base_two + line_t'(query_heap_index(first_query) >> 3)) begin
      fail($sformatf("first descriptor fetch after the core reset read line %h, expected %h from the APB base",
                     l2.first_descriptor_line, base_two + line_t'(query_heap_index(first_query) >> 3)));
    end
    if (l2.first_descriptor_tag != DESCRIPTOR_TAG_BASE + 6'(query_heap_index(first_query) & 7)) begin
      fail($sformatf("descriptor fetch with tag %0d for word %0d", l2.first_descriptor_tag,
                     query_heap_index(first_query) & 7));
    end
    wait_idle();
    check_counters();

    // Stale credits during link-down must not add to the request credits
    l2.credit_delay = 80;
    for (int i = 0; i < 40; i++) push(region_query(6, 500 + i, 8'($urandom)));
    wait_idle();
    l2.credit_delay = 2;

    // Short reset while L2 holds an accepted read; the tag comes back for another line
    l2.latency = 400;
    l2.jitter = 0;
    l2.clear_counts();
    l2.cancelled = 0;
    push(region_query(0, 777, 8'hff));
    while (l2.instance_requests == 0) @(posedge clk);
    held_tag = l2.last_instance_tag;
    clocks(20);
    short_core_reset(3);
    clocks(30);
    if (l2.cancelled == 0) fail("L2 model saw no read cancelled by the link-down");
    l2.latency = 12;
    wait_ready();
    push(region_query(0, 778, 8'hff));
    push(region_query(0, 777, 8'hff));
    wait_idle();
    $display("short reset: held tag %0d, first tag after reset %0d", held_tag, l2.first_tag_of_line[region_line(0, 778)]);
    if (l2.first_tag_of_line[region_line(0, 778)] != held_tag) begin
      $display("note: the fetch after the short reset used another tag, so tag reuse was not exercised");
    end

    // The shortest core reset, two cycles, while hits stream through the banks and the
    // response station, and traffic as soon as the unit is ready again
    l2.latency = 12;
    for (int i = 0; i < 64; i++) push(region_query(i % 8, 900 + i / 8, 8'($urandom)));
    wait_idle();
    for (int i = 0; i < 400; i++) push(region_query(i % 8, 900 + (i / 8) % 8, 8'($urandom)));
    clocks(150);
    short_core_reset(2);
    wait_idle();

    // Reset in idle, then traffic with a descriptor miss first
    l2.stale = 1'b0;
    core_reset(12);
    wait_ready();
    for (int i = 0; i < 100; i++) push(region_query(i % 8, i, 8'($urandom)));
    ready_percent = 100;
    finish_test();
  endtask

  // APB registers, counters, and an APB reset alone in mid-traffic
  task automatic test_apb();
    logic [31:0] data;
    line_t       base_one;
    line_t       base_two;
    logic [11:0] unmapped [12];

    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_CONTROL, 32'h0, "CONTROL");
    apb_expect(ADDR_HEAP_BASE_LO, 32'h0, "HEAP_BASE_LO");
    apb_expect(ADDR_HEAP_BASE_HI, 32'h0, "HEAP_BASE_HI");
    apb_expect(ADDR_STATUS, 32'h3, "STATUS after init");
    check_counters();

    // Unmapped addresses
    unmapped = '{12'h014, 12'h018, 12'h01c, 12'h038, 12'h03c, 12'h040, 12'h100, 12'h408, 12'h808, 12'hffc, 12'h009, 12'h022};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1);
      apb_write(unmapped[i], 32'hffff_ffff, 1'b1);
    end
    apb_expect(ADDR_HEAP_BASE_LO, 32'h0, "HEAP_BASE_LO after writes to unmapped addresses");
    apb_expect(ADDR_HEAP_BASE_HI, 32'h0, "HEAP_BASE_HI after writes to unmapped addresses");
    apb_expect(ADDR_CONTROL, 32'h0, "CONTROL after writes to unmapped addresses");

    // Read-write and read-only fields
    apb_write(ADDR_HEAP_BASE_LO, 32'ha5a5_5a5a);
    apb_write(ADDR_HEAP_BASE_HI, 32'hffff_ffff);
    apb_expect(ADDR_HEAP_BASE_LO, 32'ha5a5_5a5a, "HEAP_BASE_LO");
    apb_expect(ADDR_HEAP_BASE_HI, 32'h0000_03ff, "HEAP_BASE_HI");
    apb_write(ADDR_ID, 32'h1234_5678);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_write(ADDR_CONTROL, 32'h0);
    apb_expect(ADDR_CONTROL, 32'h0, "CONTROL after writing zero");
    apb_expect(ADDR_STATUS, 32'h3, "STATUS");

    // Commit a base and check the busy flags while it runs
    base_one = 42'h0_00ff_0000;
    setup_descriptors(base_one, 42'h100_0000);
    set_heap_base(base_one);
    apb_expect(ADDR_HEAP_BASE_HI, 32'h0, "HEAP_BASE_HI");
    commit();
    clocks(200);
    apb_expect(ADDR_STATUS, 32'h3, "STATUS after the commit");

    // A second COMMIT write and a HEAP_BASE_LO write while the commit runs. The second write
    // starts nothing. The commit may take the low half from before or after the write, and
    // both bases hold the same descriptors, so the first descriptor fetch tells which.
    base_two = {base_one[41:32], base_one[31:0] + 32'h0000_4000};
    setup_descriptors(base_two, 42'h100_0000);
    set_heap_base(base_one);
    commit(1'b0);
    apb_write(ADDR_CONTROL, 32'h1);
    apb_write(ADDR_HEAP_BASE_LO, base_two[31:0]);
    wait_commit();
    for (int i = 0; i < 2 * SWEEP_CYCLES; i++) begin
      @(posedge clk);
      if (query_ready !== 1'b1) fail("query_ready fell after the commit, so the second COMMIT write started another");
    end
    apb_expect(ADDR_CONTROL, 32'h0, "CONTROL after a second COMMIT write during the commit");
    apb_expect(ADDR_HEAP_BASE_LO, base_two[31:0], "HEAP_BASE_LO written during the commit");
    push(new_query(32'h40, 0, 8'hff));
    wait_idle();
    if (l2.last_descriptor_line == base_two + 8) begin
      $display("commit: HEAP_BASE_LO written during the commit was taken");
    end else if (l2.last_descriptor_line == base_one + 8) begin
      $display("commit: HEAP_BASE_LO written during the commit was left for the next commit");
    end else begin
      fail($sformatf("descriptor fetch from line %h after the commit, from neither base", l2.last_descriptor_line));
    end
    commit();

    // Known counts: hits, misses, descriptor misses, faults
    for (int i = 0; i < 64; i++) push(region_query(i % 8, i / 8, 8'($urandom)));
    for (int i = 0; i < 64; i++) push(region_query(i % 8, i / 8, 8'($urandom)));
    for (int i = 0; i < 8; i++) push(new_query(32'h60 + i, i, 8'hff));
    for (int i = 0; i < 8; i++) push(new_query(32'h52, i, 8'hff));
    wait_idle();
    check_counters();

    // APB reset alone in mid-traffic; the core keeps its copy of the base
    l2.latency = 20;
    l2.jitter = 20;
    ready_percent = 70;
    for (int k = 0; k < 8; k++) begin
      set_descriptor(32'h140 + k, region_base(k, 42'h100_0000), 22'h10_0000);
      set_descriptor(32'h240 + k, region_base(k, 42'h100_0000), 22'h10_0000);
    end
    for (int i = 0; i < 300; i++) begin
      push(new_query(32'h40 + (i % 8) + 256 * (i % 3), i, 8'($urandom)), $urandom_range(3, 0) == 0);
    end
    clocks(150);
    apb_reset(6);
    apb_wait_allowed = 1'b1;
    apb_read(ADDR_HEAP_BASE_LO, data);
    apb_wait_allowed = 1'b0;
    if (data !== 32'h0) fail("HEAP_BASE_LO not back to zero after the APB reset");
    apb_expect(ADDR_ID, ID_VALUE, "ID after the APB reset");
    apb_expect(ADDR_CONTROL, 32'h0, "CONTROL after the APB reset");
    for (int i = 0; i < 200; i++) begin
      push(new_query(32'h140 + 256 * (i % 2) + (i % 8), i + 1000, 8'($urandom)));
    end
    wait_idle();
    ready_percent = 100;
    check_counters();

    // A commit now takes the reset value of the base
    setup_descriptors('0);
    commit();
    for (int i = 0; i < 40; i++) push(region_query(i % 8, i, 8'($urandom)));
    wait_idle();
    finish_test();
  endtask

  // Counter reads across a reset of either side. The counters are steady when each reset
  // comes, so a read may return only the count from before the reset or the cleared one.
  task automatic test_counter_resets();
    logic [31:0] data;
    logic [31:0] steady;
    realtime     fall;
    realtime     release_time;
    int          length;
    int          queries;

    // APB reset alone, with a read started in each of the first pclk cycles after it
    for (int i = 0; i < 300; i++) push(region_query(i % 8, i, 8'($urandom)));
    wait_idle();
    clocks(1500);
    steady = 32'(accepted_count);
    for (int delay = 0; delay < 12; delay++) begin
      apb_reset(2 + delay % 4);
      repeat (delay) @(posedge pclk);
      apb_wait_allowed = 1'b1;
      apb_read(ADDR_QUERY_COUNT, data);
      apb_wait_allowed = 1'b0;
      if (data !== steady) begin
        fail($sformatf("QUERY_COUNT read %0d started %0d pclk cycles after an APB reset, expected %0d",
                       data, delay, steady));
      end
    end
    apb_expect(ADDR_STATUS, 32'h3, "STATUS after the APB resets");

    // Core reset held for microseconds while the APB side reads. A read whose data was
    // registered more than 1 us after the reset acted must show the cleared count.
    for (int k = 0; k < 4; k++) begin
      queries = 40 + 7 * k;
      for (int i = 0; i < queries; i++) push(region_query(i % 8, i, 8'($urandom)));
      wait_idle();
      clocks(1200);
      steady = 32'(accepted_count);
      length = 2000 + 700 * k;
      fork
        core_reset(length);
        begin
          @(negedge rst_n);
          fall = $realtime;
          release_time = fall + real'(length + 1) * clk_period;
          while ($realtime < release_time + 3000.0) begin
            #(real'($urandom_range(200, 0)));
            apb_read(ADDR_QUERY_COUNT, data);
            if (data !== steady && data !== 32'h0) begin
              fail($sformatf("QUERY_COUNT read %08h through a core reset, neither %08h nor 0", data, steady));
            end
            if (data !== 32'h0 && apb_data_edge > fall + 1000.0 + 10.0 * clk_period) begin
              fail($sformatf("QUERY_COUNT read %0d, registered %0.1f ns after rst_n fell, expected 0",
                             data, apb_data_edge - fall));
            end
          end
        end
      join
      wait_ready();
    end

    // Core reset at each clk cycle of a counter round, which takes about six pclk cycles
    for (int offset = 0; offset < 64; offset++) begin
      queries = 11 + 2 * (offset % 4);
      for (int i = 0; i < queries; i++) push(region_query(i % 8, offset + i, 8'($urandom)));
      wait_idle();
      clocks(150);
      steady = 32'(accepted_count);
      @(posedge pclk);
      repeat (offset) @(posedge clk);
      core_reset(RESET_SETTLE + offset % 5);
      for (int i = 0; i < 3; i++) begin
        apb_read(ADDR_QUERY_COUNT, data);
        if (data !== steady && data !== 32'h0) begin
          fail($sformatf("QUERY_COUNT read %08h after a core reset %0d clk cycles into a round, neither %08h nor 0",
                         data, offset, steady));
        end
      end
      wait_ready();
    end
    for (int i = 0; i < 20; i++) push(region_query(i % 8, i, 8'($urandom)));
    finish_test();
  endtask

  // Power-up with random SRAM contents, tag words poisoned with valid entries of one tag.
  // Lines of that tag are looked up in every set of every bank after the power-up sweep and
  // after two core resets, with new records each time, so a set that a sweep skipped
  // returns a wrong record.
  task automatic test_sram_random();
    logic [31:0] poison;
    line_t       base_line;
    record_t     record;

    poison = 32'h0000_1234;
    if (!$value$plusargs("sram_poison=%h", poison)) begin
      $display("note: no +sram_poison given, so only random contents are tried");
    end
    base_line = {poison, 10'b0};
    for (int i = 0; i < 16; i++) begin
      set_descriptor({poison[23:0], 8'(i * 16)}, base_line, 22'h400);
    end
    sram_random_lookups(poison, "after power-up");

    // The clear after a core reset reaches the banks on the pclk grid. Releasing the two
    // resets one cycle apart against pclk starts the sweep after an even and after an odd
    // number of idle cycles, so a sweep address that moves while idle shows in one of them.
    // The extra clock moves off the pclk edge, which coincides with a falling clk edge.
    for (int round = 0; round < 2; round++) begin
      @(posedge pclk);
      clocks(1 + round);
      core_reset(12);
      wait_ready();
      for (int i = 0; i < 1024; i++) begin
        record = line_data(base_line + line_t'(i));
        set_record(base_line + line_t'(i), ~record[487:480]);
      end
      sram_random_lookups(poison, $sformatf("after core reset %0d", round + 1));
    end

    for (int i = 0; i < 300; i++) begin
      push(new_query(32'h40 + $urandom_range(7, 0), $urandom_range(2000, 0), 8'($urandom)));
    end
    finish_test();
  endtask

  // One query on each of the 1,024 lines of the poisoned tag, which cover every set of the
  // four banks
  task automatic sram_random_lookups(logic [31:0] poison, string when);
    logic [31:0] heap_index;

    for (int i = 0; i < 16; i++) begin
      heap_index = {poison[23:0], 8'(i * 16)};
      for (int j = 0; j < 64; j++) push(new_query(heap_index, 64 * i + j, 8'($urandom)));
    end
    wait_idle();
    if (l2.instance_requests != 1024 || l2.descriptor_requests != 16) begin
      fail($sformatf("%s %0d instance and %0d descriptor fetches, expected 1024 and 16",
                     when, l2.instance_requests, l2.descriptor_requests));
    end
  endtask

  // Bank tag words corrupted at install (+tag_flip_writes=ffffff000fff). In each bank the
  // first twelve installs are bad, so twelve lines a bank refetch once and then hit. The
  // next twelve lines a bank are bad at both installs and fault. Every tracker entry takes
  // part, because the 48 leaders of a phase are in flight together. Only 16 joiners fit
  // beside them in the reorder buffer.
  task automatic test_tag_flip();
    line_t line;

    // The latency outlasts the query stream, so every first install comes before any refetch
    l2.latency = 600;
    l2.jitter = 20;
    for (int i = 0; i < 48; i++) push(region_query(0, 32'h100 + i, 8'($urandom)));
    for (int i = 0; i < 48; i++) push(region_query(0, 32'h100 + i, 8'($urandom)), i % 3);
    wait_idle();
    for (int i = 0; i < 48; i++) begin
      line = region_line(0, 32'h100 + i);
      if (l2.requests_per_line[line] != 2) begin
        fail($sformatf("line %h with a bad tag word fetched %0d times, expected 2", line, l2.requests_per_line[line]));
      end
      if (l2.first_tag_of_line[line] != l2.last_tag_of_line[line]) begin
        fail($sformatf("the refetch of line %h after a tag parity error used another tag", line));
      end
    end

    for (int i = 0; i < 48; i++) push(region_query(0, 32'h200 + i, 8'($urandom)), 0, 1'b1);
    for (int i = 0; i < 16; i++) push(region_query(0, 32'h200 + 3 * i, 8'($urandom)), i % 3, 1'b1);
    wait_idle();
    for (int i = 0; i < 48; i++) begin
      line = region_line(0, 32'h200 + i);
      if (l2.requests_per_line[line] != 2) begin
        fail($sformatf("line %h with a tag word bad twice fetched %0d times, expected 2", line, l2.requests_per_line[line]));
      end
    end

    // The faulted lines are fetched once more and now install cleanly
    l2.latency = 20;
    for (int i = 0; i < 48; i++) push(region_query(0, 32'h200 + i, 8'($urandom)));
    for (int i = 0; i < 48; i++) push(region_query(0, 32'h100 + i, 8'($urandom)));
    wait_idle();
    for (int i = 0; i < 48; i++) begin
      if (l2.requests_per_line[region_line(0, 32'h200 + i)] != 3 || l2.requests_per_line[region_line(0, 32'h100 + i)] != 2) begin
        fail("a faulted line was not fetched once more, or a good line was fetched again");
      end
    end
    finish_test();
  endtask

  // Random mix
  task automatic test_random();
    int    queries;
    int    choice;
    int    region;
    logic [31:0] index;
    line_t new_base;

    for (int i = 0; i < 40; i++) set_error(region_line($urandom_range(7, 0), $urandom_range(200, 0)), 1'b1);
    for (int phase = 0; phase < 8; phase++) begin
      l2.latency = $urandom_range(60, 0);
      l2.jitter = $urandom_range(40, 0);
      l2.beat_gap = $urandom_range(3, 0);
      l2.credit_delay = $urandom_range(6, 1);
      l2.in_order = $urandom_range(1, 0);
      ready_percent = $urandom_range(100, 30);
      queries = 400;
      for (int i = 0; i < queries; i++) begin
        choice = $urandom_range(99, 0);
        region = $urandom_range(7, 0);
        index = $urandom_range(200, 0) + 1024 * $urandom_range(2, 0);
        if (choice < 70) begin
          push(region_query(region, index, 8'($urandom)), $urandom_range(9, 0) == 0 ? $urandom_range(5, 1) : 0);
        end else if (choice < 80) begin
          push(new_query(32'h50 + $urandom_range(3, 0), $urandom_range(70, 0), 8'($urandom)));
        end else if (choice < 84) begin
          push(new_query(32'h60 + $urandom_range(7, 0), $urandom_range(9, 0), 8'($urandom)));
        end else if (choice < 94) begin
          push(new_query({24'($urandom_range(3, 0)), 8'h40 + 8'($urandom_range(7, 0))}, index, 8'($urandom)));
        end else begin
          push(new_query($urandom, $urandom_range(500, 0), 8'($urandom)));
        end
      end
      if (phase == 4 && seed % 2 == 0) begin
        new_base = {10'($urandom), 32'($urandom)};
        setup_descriptors(new_base, 42'h200_0000);
        for (int k = 0; k < 8; k++) begin
          for (int t = 1; t < 4; t++) begin
            set_descriptor_at(new_base, {24'(t), 8'h40 + 8'(k)}, region_base(k, 42'h200_0000), 22'h10_0000);
          end
        end
        set_heap_base(new_base);
        clocks(200);
        commit(1'b0);
        wait_idle();
        wait_commit();
      end
      wait_idle();
    end
    finish_test();
  endtask

  // ------------------------------------------------------------------
  // Revision 2: STATUS.FILL_ERROR and the revision byte of ID

  bit      stream_stop;
  bit      stream_running;
  int      stream_reads;
  realtime first_set_read;

  // Reads STATUS once the last change of FILL_ERROR has had time to cross, and
  // checks the bit and the reference against the expected value
  task automatic expect_fill_error(bit value, string what);
    logic [31:0] data;
    while ($realtime <= fill_error_until) @(posedge clk);
    if (fill_error != value) begin
      fail($sformatf("reference holds FILL_ERROR %b %s, the test expects %b", fill_error, what, value));
    end
    apb_read(ADDR_STATUS, data);
    if (data[3] !== value) begin
      fail($sformatf("STATUS.FILL_ERROR reads %b %s, expected %b", data[3], what, value));
    end
  endtask

  // STATUS with every bit, once the status synchronizers have settled
  task automatic expect_status(logic [31:0] value, string what);
    while ($realtime <= fill_error_until) @(posedge clk);
    clocks(40);
    apb_expect(ADDR_STATUS, value, what);
  endtask

  // Back-to-back reads of STATUS, two pclk cycles each, until stream_stop. Each read is
  // checked against the reference at the edge that registered its data.
  task automatic status_stream();
    stream_running = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_STATUS;
    while (!stream_stop) begin
      @(negedge pclk);
      apb_penable = 1'b1;
      #(pclk_period / 4.0);
      if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
        fail("read of STATUS in a stream without pready or with pslverr");
      end
      apb_data_edge = $realtime - 0.75 * pclk_period;
      check_fill_error(apb_prdata, "a stream of reads");
      stream_reads++;
      if (apb_prdata[3] === 1'b1 && fill_error_set_at > 0 && first_set_read < 0) begin
        first_set_read = apb_data_edge;
      end
      @(negedge pclk);
      apb_penable = 1'b0;
    end
    apb_psel = 1'b0;
    apb_paddr = 12'($urandom);
    stream_running = 1'b0;
  endtask

  // An error fill on a line of region 5, with the error on the beats that pick selects
  // The line lies above the indices 0 to 300 of the random traffic, which a core reset
  // lets finish, so that no earlier query can have installed it. It keeps the bank and
  // set of the index.
  task automatic error_fill(int pick, logic [31:0] index);
    line_t line;
    line = region_line(5, index + 32'h1000);
    l2.error_pick = pick;
    set_error(line, 1'b1);
    push(region_query(5, index + 32'h1000, 8'hff));
    wait_idle();
    set_error(line, 1'b0);
    l2.error_pick = -1;
  endtask

  task automatic test_fill_error();
    logic [31:0] data;
    realtime     shortest;
    realtime     longest;

    apb_expect(ADDR_ID, ID_VALUE, "ID");
    expect_status(32'h3, "STATUS after power-up");

    // No error beat. l2_fill_error is random while no beat is driven, and the stale beats
    // of the core reset carry it too, while the link is down.
    l2.error_noise = 1'b1;
    l2.stale = 1'b1;
    l2.latency = 20;
    l2.jitter = 20;
    for (int i = 0; i < 300; i++) push(region_query(i % 8, $urandom_range(300, 0), 8'($urandom)));
    clocks(150);
    core_reset(20);
    wait_ready();
    wait_idle();
    expect_status(32'h3, "STATUS after traffic and a core reset with no error beat");
    l2.error_noise = 1'b0;
    l2.stale = 1'b0;

    // The error on the first beat only, then on the second only. A core reset clears it.
    error_fill(0, 40);
    expect_status(32'hb, "STATUS after an error on the first beat only");
    core_reset(12);
    expect_fill_error(1'b0, "after a core reset");
    wait_ready();
    error_fill(1, 41);
    expect_status(32'hb, "STATUS after an error on the second beat only");

    // Set and clear against reads two pclk cycles apart, with the fill's error beat and
    // the core reset swept over the pclk period
    shortest = 1.0e9;
    longest = 0.0;
    for (int step = 0; step < 20; step++) begin
      core_reset(12);
      wait_ready();
      l2.latency = 10 + step;
      stream_stop = 1'b0;
      first_set_read = -1.0;
      fork
        status_stream();
      join_none
      clocks(30 + 7 * step);
      error_fill($urandom_range(2, 0), 60 + step);
      while ($realtime <= fill_error_until + 2.0 * pclk_period) @(posedge clk);
      if (first_set_read < 0) fail("FILL_ERROR never read as set in a stream of reads");
      if (first_set_read - fill_error_set_at < shortest) shortest = first_set_read - fill_error_set_at;
      if (first_set_read - fill_error_set_at > longest) longest = first_set_read - fill_error_set_at;
      clocks(step);
      core_reset(12);
      while ($realtime <= fill_error_until + 2.0 * pclk_period) @(posedge clk);
      stream_stop = 1'b1;
      wait (!stream_running);
    end
    $display("fill error lag: first read as set %0.1f to %0.1f ns after the beat, %0d reads in the streams",
             shortest, longest, stream_reads);
    wait_ready();

    // Error beats in every cycle from rst_n falling to the last cycle that the link is
    // down: the cycle it goes down, the first after the reset ends and the last before it
    // comes up. None may set the flag, and the beats while the reset travels in are
    // taken back by it.
    @(negedge clk);
    l2.force_until_rise = 1'b1;
    core_reset(12);
    while (l2.force_until_rise) @(posedge clk);
    expect_fill_error(1'b0, "after error beats in every cycle that the link was down");

    // One error beat in the first cycle that the link is up
    @(negedge clk);
    l2.force_until_rise = 1'b1;
    l2.force_at_rise = 1'b1;
    core_reset(12);
    while (l2.force_until_rise || l2.force_at_rise) @(posedge clk);
    expect_fill_error(1'b1, "after an error beat in the first cycle that the link was up");

    // That beat left a fill buffer entry without its second beat, which the next core
    // reset drops
    core_reset(12);
    expect_fill_error(1'b0, "after a core reset");
    wait_ready();

    // APB reset alone in mid-traffic. The flag belongs to the core and stays, and so does
    // LINK_UP. An access in the first cycle after the reset waits and then reads it.
    error_fill(2, 42);
    expect_status(32'hb, "STATUS after an error on both beats");
    ready_percent = 70;
    for (int i = 0; i < 300; i++) push(region_query(i % 8, $urandom_range(300, 0), 8'($urandom)));
    clocks(150);
    apb_reset(6);
    apb_wait_allowed = 1'b1;
    apb_read(ADDR_STATUS, data);
    apb_wait_allowed = 1'b0;
    if (data[3] !== 1'b1) fail("STATUS.FILL_ERROR cleared by an APB reset alone");
    if (data[2:1] !== 2'b01) fail($sformatf("STATUS reads %08h right after an APB reset, LINK_UP low or COMMIT set", data));
    wait_idle();
    ready_percent = 100;

    // A commit with the flag set: COMMIT and FILL_ERROR side by side
    commit();
    expect_status(32'hb, "STATUS after a commit with FILL_ERROR set");

    // Core reset alone in mid-traffic, long enough that the first access after it must
    // see the flag clear, then a shorter one with the flag set again
    ready_percent = 70;
    for (int i = 0; i < 300; i++) push(region_query(i % 8, $urandom_range(300, 0), 8'($urandom)));
    clocks(150);
    core_reset(40);
    apb_wait_allowed = 1'b1;
    apb_read(ADDR_STATUS, data);
    apb_wait_allowed = 1'b0;
    if (data[3] !== 1'b0) fail("STATUS.FILL_ERROR still set in the first access after a core reset");
    if (data[0] !== 1'b0) fail("STATUS.READY set in the first access after a core reset");
    wait_ready();
    wait_idle();
    error_fill(0, 43);
    for (int i = 0; i < 300; i++) push(region_query(i % 8, $urandom_range(300, 0), 8'($urandom)));
    clocks(150);
    core_reset(20);
    apb_wait_allowed = 1'b1;
    apb_read(ADDR_STATUS, data);
    apb_wait_allowed = 1'b0;
    wait_ready();
    ready_percent = 100;
    for (int i = 0; i < 100; i++) push(region_query(i % 8, i, 8'($urandom)));
    wait_idle();
    expect_status(32'h3, "STATUS after a core reset in mid-traffic");
    finish_test();
  endtask

  // ------------------------------------------------------------------

  // Each test runs in a process of its own, which keeps the generated code of each small
  bit powered = 1'b0;
  bit known = 1'b0;

  initial begin
    result_ready = 1'b0;
    setup_descriptors('0);
    for (int k = 0; k < 8; k++) begin
      for (int t = 1; t < 4; t++) begin
        set_descriptor({24'(t), 8'h40 + 8'(k)}, region_base(k), 22'h10_0000);
      end
    end
    power_up();
    powered = 1'b1;
    clocks(1);
    if (!known) fail($sformatf("unknown test %s", test_name));
  end

  initial begin
    wait (powered);
    if (test_name == "workload") begin
      known = 1'b1;
      test_workload();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "joins") begin
      known = 1'b1;
      test_joins();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "descriptors") begin
      known = 1'b1;
      test_descriptors();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "holds") begin
      known = 1'b1;
      test_holds();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "core_reset") begin
      known = 1'b1;
      test_core_reset();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "apb") begin
      known = 1'b1;
      test_apb();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "sram_random") begin
      known = 1'b1;
      test_sram_random();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "tag_flip") begin
      known = 1'b1;
      test_tag_flip();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "random") begin
      known = 1'b1;
      test_random();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "counter_resets") begin
      known = 1'b1;
      test_counter_resets();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "fill_error") begin
      known = 1'b1;
      test_fill_error();
    end
  end

endmodule
