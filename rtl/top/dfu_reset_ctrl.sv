// Reset synchronizers, equal-depth core reset distribution and link start
module dfu_reset_ctrl
  import dfu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pclk,
  input  logic                 preset_n,
  output logic                 fe_rst_n,
  output logic [BANK_COUNT-1:0] bank_rst_n,
  output logic                 core_reset_n,
  output logic                 apb_reset_n,
  output logic                 link_up
);

  // Synchronizers
  logic core_sync;

  dfu_sync u_core_sync (
    .clk(clk),
    .data_in(rst_n),
    .data_out(core_sync)
  );

  dfu_sync u_apb_sync (
    .clk(pclk),
    .data_in(preset_n),
    .data_out(apb_reset_n)
  );

  // One distribution register per consumer. They hold equal values but must stay
  // apart, because each is placed beside its own partition. The top's copy passes
  // one more register, as the partitions do at their boundary, so every level
  // leaves reset in the same cycle.
  logic top_rst_n;

  always_ff @(posedge clk) begin
    fe_rst_n <= core_sync;
    bank_rst_n <= {BANK_COUNT{core_sync}};
    top_rst_n <= core_sync;
    core_reset_n <= top_rst_n;
  end

  // Link start
  localparam int DELAY_WIDTH = $clog2(LINK_DELAY);

  logic [DELAY_WIDTH-1:0] link_delay;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      link_delay <= '0;
      link_up <= 1'b0;
    end else if (!link_up) begin
      link_delay <= link_delay + 1'b1;
      link_up <= link_delay == DELAY_WIDTH'(LINK_DELAY - 1);
    end
  end

endmodule
