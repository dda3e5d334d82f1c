// Two-entry elastic buffer between F4 and F5. Its ready is a register (spare entry empty),
// so a hold decided at F5 never reaches F4 or the descriptor SRAM pins in the same cycle.
// The head entry is the F5 stage register.
module dfu_fe_elastic #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             ready,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             head_load;
  logic             spare_load;
  logic             head_clk;
  logic             spare_clk;

  assign ready = ~spare_valid;

  // A push only arrives with the spare empty
  assign head_load = (~head_valid | pop) & (spare_valid | push);
  assign spare_load = push & head_valid & ~pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= spare_valid | push | (head_valid & ~pop);
      spare_valid <= ~pop & (spare_valid | spare_load);
    end
  end

  dfu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  dfu_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : push_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= push_data;
  end

endmodule
