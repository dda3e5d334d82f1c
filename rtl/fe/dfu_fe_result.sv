// Result output register with result_ready backpressure
module dfu_fe_result
  import dfu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    read_valid,
  input  logic [RECORD_WIDTH-1:0] read_record,
  input  logic [RAY_ID_WIDTH-1:0] read_ray_id,
  input  logic                    read_fault,
  input  logic                    read_visible,
  output logic                    result_space,

  output logic                    result_valid,
  output logic [RESULT_WIDTH-1:0] result_data,
  input  logic                    result_ready,
  output logic                    delivered,
  output logic                    delivered_fault
);

  logic                    load;
  logic                    result_clk;
  logic [STATUS_WIDTH-1:0] status;

  // result_ready arrives late, so it passes one gate here before the clock gate enable,
  // the valid flop and the read enable of the reorder buffer.
  assign result_space = ~result_valid | result_ready;
  assign load = read_valid & result_space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= read_valid | (result_valid & ~result_ready);
    end
  end

  always_comb begin
    status = '0;
    status[STATUS_FAULT_BIT] = read_fault;
    status[STATUS_VISIBLE_BIT] = read_visible;
  end

  dfu_clock_gate u_result_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // Fault records read whatever the slot held before, so they are zeroed here
  always_ff @(posedge result_clk) begin
    result_data <= {status, read_ray_id, read_fault ? RECORD_WIDTH'(0) : read_record};
  end

  assign delivered = result_valid & result_ready;
  assign delivered_fault = delivered & result_data[RECORD_WIDTH + RAY_ID_WIDTH + STATUS_FAULT_BIT];

endmodule
