// Bank request scheduler: one request a cycle on req_, in the order CLEAR, INSTALL, replay,
// then the F5 query's READ. F5 waits whenever an INSTALL or a replay is pending, whether or
// not it needs req_ itself, so a query never joins an entry in the cycle it installs.
module dfu_fe_scheduler
  import dfu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        clear_request,

  input  logic                        install_valid,
  input  logic [FILL_INDEX_WIDTH-1:0] install_fill_index,
  input  logic [LINE_WIDTH-1:0]       request_line,
  output logic                        install_go,

  input  logic                        replay_pending,
  input  logic                        replay_valid,
  input  logic                        replay_failed,
  input  logic [RAY_MASK_WIDTH-1:0]   replay_mask,
  input  logic [SLOT_WIDTH-1:0]       replay_slot,
  output logic                        replay_go,

  input  logic                        f5_read,
  input  logic [LINE_WIDTH-1:0]       f5_line,
  input  logic [RAY_MASK_WIDTH-1:0]   f5_mask,
  input  logic [SLOT_WIDTH-1:0]       f5_slot,
  output logic                        f5_allowed,

  output logic                        req_valid,
  output logic [1:0]                  req_op,
  output logic [1:0]                  req_bank,
  output logic [BANK_SET_WIDTH-1:0]   req_set,
  output logic [BANK_TAG_WIDTH-1:0]   req_tag,
  output logic [RAY_MASK_WIDTH-1:0]   req_mask,
  output logic [SLOT_WIDTH-1:0]       req_slot,
  output logic [FILL_INDEX_WIDTH-1:0] req_fill_index
);

  logic                  send;
  logic [1:0]            op;
  logic [LINE_WIDTH-1:0] line;
  logic                  request_clk;

  // Priority
  assign install_go = install_valid & ~clear_request;
  assign replay_go = replay_valid & ~clear_request & ~install_valid;
  assign f5_allowed = ~clear_request & ~install_valid & ~replay_pending;

  // A replayed slot of a failed entry completes without a request
  assign send = clear_request | install_go | (replay_go & ~replay_failed) | f5_read;

  // The fields do not wait for the F5 decision, which only reaches req_valid
  always_comb begin
    if (clear_request) begin
      op = OP_CLEAR;
    end else if (install_valid) begin
      op = OP_INSTALL;
    end else begin
      op = OP_READ;
    end
  end

  assign line = (install_valid | replay_valid) ? request_line : f5_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= send;
    end
  end

  dfu_clock_gate u_request_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_op <= op;
    req_bank <= line[1:0];
    req_set <= line[BANK_SET_WIDTH+1:2];
    req_tag <= line[LINE_WIDTH-1:BANK_SET_WIDTH+2];
    req_mask <= replay_valid ? replay_mask : f5_mask;
    req_slot <= replay_valid ? replay_slot : f5_slot;
    req_fill_index <= install_fill_index;
  end

endmodule
