// Scan shift through every chain of the flat layout netlists
`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = $size(CHAIN_LENGTH);
  localparam int PATTERN_LENGTH = 512;

  // Both clocks shift at 100 MHz
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  dfu_top u_dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .preset_n(1'b1),
    .query_valid(1'b0),
    .query_data('0),
    .query_ready(),
    .result_valid(),
    .result_data(),
    .result_ready(1'b1),
    .l2_req_valid(),
    .l2_req_data(),
    .l2_req_credit(1'b0),
    .l2_link_up(),
    .l2_fill_valid(1'b0),
    .l2_fill_data('0),
    .l2_fill_tag('0),
    .l2_fill_last(1'b0),
    .l2_fill_error(1'b0),
    .l2_fill_credit(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Results of each chain
  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  logic learned_inverted [CHAINS];
  logic chain_passed;
  int   failed;

  logic [CHAINS-1:0] sent [];
  int unsigned       state [CHAINS];
  int                seed;
  int                cycles;

  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // Every flop starts unknown, so scan_out stays unknown until the first
  // bit has passed the whole chain. The first known cycle is its length.
  task automatic check_output(int chain, int cycle);
    int   length = CHAIN_LENGTH[chain];
    logic inverted = CHAIN_INVERSIONS[chain] % 2;
    logic observed = scan_out[chain];
    logic expected;

    if (first_known[chain] < 0 && !$isunknown(observed)) begin
      first_known[chain] = cycle;
      learned_inverted[chain] = observed ^ sent[0][chain];
    end
    if (cycle < length) begin
      return;
    end
    expected = sent[cycle - length][chain] ^ inverted;
    compared[chain]++;
    if ($isunknown(observed)) begin
      unknowns[chain]++;
    end else if (observed !== expected) begin
      mismatches[chain]++;
    end
    if (observed !== expected && unknowns[chain] + mismatches[chain] <= 3) begin
      $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed, expected);
    end
  endtask

  initial begin
    cycles = 0;
    seed = 1;
    failed = 0;
    void'($value$plusargs("seed=%d", seed));
    foreach (CHAIN_LENGTH[chain]) begin
      cycles = CHAIN_LENGTH[chain] > cycles ? CHAIN_LENGTH[chain] : cycles;
      first_known[chain] = -1;
      state[chain] = 32'h9e37_79b9 * (seed * CHAINS + chain + 1);
    end
    cycles += PATTERN_LENGTH;
    sent = new[cycles];

    // Shift, sampling and driving half a cycle before each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      foreach (CHAIN_LENGTH[chain]) begin
        check_output(chain, cycle);
      end
      foreach (CHAIN_LENGTH[chain]) begin
        scan_in[chain] = next_bit(chain);
      end
      sent[cycle] = scan_in;
    end

    // Verdict
    $display("chain  length  measured  inversions  learned  compared  mismatches  unknown  result");
    foreach (CHAIN_LENGTH[chain]) begin
      chain_passed = first_known[chain] == CHAIN_LENGTH[chain] && compared[chain] >= PATTERN_LENGTH
                     && mismatches[chain] == 0 && unknowns[chain] == 0
                     && learned_inverted[chain] == CHAIN_INVERSIONS[chain] % 2;
      failed += !chain_passed;
      $display("%5d  %6d  %8d  %10d  %7s  %8d  %10d  %7d  %s", chain, CHAIN_LENGTH[chain], first_known[chain],
               CHAIN_INVERSIONS[chain], first_known[chain] < 0 ? "-" : learned_inverted[chain] ? "odd" : "even",
               compared[chain], mismatches[chain], unknowns[chain], chain_passed ? "pass" : "FAIL");
    end
    if (failed > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "SCAN SHIFT FAIL: no verdict by %0t", $time);
  end

endmodule
