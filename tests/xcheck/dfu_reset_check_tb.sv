// Four-state reset check of dfu_top, started from unknown state
module dfu_reset_check_tb;
  import dfu_pkg::*;

  // Outputs must reach their reset values within this many cycles of their own
  // clock after the pin falls (Thiers-DFU interface, section "Resets").
  localparam int RESET_ACT_CYCLES = 6;
  localparam int POWER_UP_RESET_CYCLES = 10;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int APB_RESET_CYCLES = 4;
  localparam int READY_TIMEOUT = 3000;

  // Clocks, asynchronous to each other
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #2.3;
    forever #5 pclk = ~pclk;
  end

  // Design
  logic                       rst_n;
  logic                       preset_n;
  logic                       query_valid;
  logic [QUERY_WIDTH-1:0]     query_data;
  logic                       query_ready;
  logic                       result_valid;
  logic [RESULT_WIDTH-1:0]    result_data;
  logic                       result_ready;
  logic                       l2_req_valid;
  logic [L2_REQ_WIDTH-1:0]    l2_req_data;
  logic                       l2_req_credit;
  logic                       l2_link_up;
  logic                       l2_fill_valid;
  logic [FILL_BEAT_WIDTH-1:0] l2_fill_data;
  logic [FETCH_TAG_WIDTH-1:0] l2_fill_tag;
  logic                       l2_fill_last;
  logic                       l2_fill_error;
  logic                       l2_fill_credit;
  logic                       apb_psel;
  logic                       apb_penable;
  logic                       apb_pwrite;
  logic [11:0]                apb_paddr;
  logic [31:0]                apb_pwdata;
  logic [31:0]                apb_prdata;
  logic                       apb_pready;
  logic                       apb_pslverr;
  logic                       scan_en;
  logic [SCAN_CHAINS-1:0]     scan_in;
  logic [SCAN_CHAINS-1:0]     scan_out;

  dfu_top u_dut (.*);

  // Unknown detection
  string phase = "power-up reset";
  int    unknown_count = 0;
  int    sample_count = 0;
  int    read_count = 0;
  int    error_count = 0;
  logic  core_armed = 1'b0;
  logic  apb_armed = 1'b0;

  // Only the first unknown of each output in each phase is reported
  bit reported [string];

  function automatic void check_known(string name, logic [31:0] value);
    sample_count++;
    if ($isunknown(value)) begin
      unknown_count++;
      if (!reported.exists({name, phase})) begin
        reported[{name, phase}] = 1'b1;
        $error("%s unknown in %s", name, phase);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (core_armed) begin
      check_known("query_ready", 32'(query_ready));
      check_known("result_valid", 32'(result_valid));
      check_known("l2_req_valid", 32'(l2_req_valid));
      check_known("l2_link_up", 32'(l2_link_up));
      check_known("l2_fill_credit", 32'(l2_fill_credit));
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      check_known("apb_pready", 32'(apb_pready));
      check_known("apb_pslverr", 32'(apb_pslverr));
    end
  end

  // APB reads. Inputs change on the falling edge, and the response is sampled in
  // the access cycle, half a cycle before the edge that completes it.
  task automatic apb_read(input logic [11:0] address);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;

    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
    end
    check_known($sformatf("apb_prdata at 0x%03h", address), apb_prdata);
    read_count++;

    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_registers();
    apb_read(ADDR_ID);
    apb_read(ADDR_CONTROL);
    apb_read(ADDR_HEAP_BASE_LO);
    apb_read(ADDR_HEAP_BASE_HI);
    apb_read(ADDR_STATUS);
    apb_read(ADDR_QUERY_COUNT);
    apb_read(ADDR_RESULT_COUNT);
    apb_read(ADDR_HIT_COUNT);
    apb_read(ADDR_MISS_COUNT);
    apb_read(ADDR_DESC_MISS_COUNT);
    apb_read(ADDR_FAULT_COUNT);
    apb_read(12'h040);
  endtask

  // The check means little unless the core leaves reset, so we wait for it
  task automatic wait_ready();
    int cycles = 0;
    while (!(query_ready === 1'b1 && l2_link_up === 1'b1)) begin
      @(posedge clk);
      cycles++;
      if (cycles == READY_TIMEOUT) begin
        error_count++;
        $error("query_ready and l2_link_up not both high %0d cycles into %s", cycles, phase);
        return;
      end
    end
    $display("%t: core ready %0d cycles into %s", $time, cycles, phase);
  endtask

  // Run
  initial begin
    $timeformat(-9, 1, " ns", 10);
    rst_n = 1'b0;
    preset_n = 1'b0;
    query_valid = 1'b0;
    query_data = '0;
    result_ready = 1'b1;
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_data = '0;
    l2_fill_tag = '0;
    l2_fill_last = 1'b0;
    l2_fill_error = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Both resets from an unknown start
    fork
      begin
        repeat (RESET_ACT_CYCLES) @(posedge clk);
        core_armed = 1'b1;
      end
      begin
        repeat (RESET_ACT_CYCLES) @(posedge pclk);
        apb_armed = 1'b1;
      end
    join
    repeat (POWER_UP_RESET_CYCLES) @(posedge pclk);
    #0.2;
    rst_n = 1'b1;
    preset_n = 1'b1;

    phase = "start after power-up reset";
    fork
      read_registers();
      wait_ready();
    join
    read_registers();

    // Core reset alone, with reads while it is held
    phase = "core reset alone";
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
      end
      begin
        apb_read(ADDR_STATUS);
        apb_read(ADDR_QUERY_COUNT);
      end
    join

    phase = "start after core reset";
    fork
      read_registers();
      wait_ready();
    join
    read_registers();

    // APB reset alone, with a read that waits through it
    phase = "APB reset alone";
    @(posedge pclk);
    #1.3;
    preset_n = 1'b0;
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #1.3;
        preset_n = 1'b1;
      end
      apb_read(ADDR_STATUS);
    join

    phase = "start after APB reset";
    read_registers();
    repeat (100) @(posedge clk);

    // Verdict
    $display("reset check: %0d samples, %0d APB reads, %0d unknown", sample_count, read_count,
             unknown_count);
    if (unknown_count > 0) begin
      $display("RESET CHECK FAIL: %0d unknown samples", unknown_count);
    end else if (error_count > 0) begin
      $display("RESET CHECK FAIL: %0d errors", error_count);
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

  initial begin
    #20us;
    $fatal(1, "RESET CHECK FAIL: no verdict by %0t", $time);
  end

endmodule
