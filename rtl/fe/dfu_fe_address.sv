// Address former, stage F4: instance line and bounds check
module dfu_fe_address
  import dfu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            f3_advance,
  input  logic [INSTANCE_INDEX_WIDTH-1:0] f3_instance,
  input  logic [DESC_WIDTH-1:0]           f3_desc,
  input  logic [RAY_MASK_WIDTH-1:0]       f3_mask,
  input  logic [SLOT_WIDTH-1:0]           f3_slot,
  input  logic                            f3_fault,
  output logic                            f4_ready,

  input  logic                            buffer_ready,
  output logic                            f4_push,
  output logic [LINE_WIDTH-1:0]           f4_line,
  output logic                            f4_fault,
  output logic [RAY_MASK_WIDTH-1:0]       f4_mask,
  output logic [SLOT_WIDTH-1:0]           f4_slot
);

  logic                            f4_valid;
  logic [INSTANCE_INDEX_WIDTH-1:0] f4_instance;
  logic [LINE_WIDTH-1:0]           f4_base;
  logic [DESC_COUNT_WIDTH-1:0]     f4_count;
  logic                            f4_desc_fault;
  logic                            f4_clk;

  assign f4_ready = ~f4_valid | buffer_ready;
  assign f4_push = f4_valid & buffer_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f4_valid <= 1'b0;
    end else begin
      f4_valid <= f3_advance | (f4_valid & ~buffer_ready);
    end
  end

  dfu_clock_gate u_f4_gate (
    .clk(clk),
    .enable(f3_advance),
    .test_enable(scan_en),
    .gated_clk(f4_clk)
  );

  always_ff @(posedge f4_clk) begin
    f4_instance <= f3_instance;
    f4_base <= f3_desc[LINE_WIDTH-1:0];
    f4_count <= f3_desc[DESC_WIDTH-1:LINE_WIDTH];
    f4_mask <= f3_mask;
    f4_slot <= f3_slot;
    f4_desc_fault <= f3_fault;
  end

  // Line and bounds
  assign f4_line = f4_base + LINE_WIDTH'(f4_instance);
  assign f4_fault = f4_desc_fault | (f4_instance >= INSTANCE_INDEX_WIDTH'(f4_count));

endmodule
