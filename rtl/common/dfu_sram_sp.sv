// Single-port 256-word SRAM wrapper: one read or one write a cycle, read data one cycle later
module dfu_sram_sp #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             write_enable,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  generate
    if (WIDTH == 32) begin : g_256x32
      fakeram7_256x32 u_macro (
        .clk(clk),
        .ce_in(enable),
        .we_in(write_enable),
        .addr_in(address),
        .wd_in(write_data),
        .rd_out(read_data)
      );
    end else if (WIDTH == 34) begin : g_256x34
      fakeram7_256x34 u_macro (
        .clk(clk),
        .ce_in(enable),
        .we_in(write_enable),
        .addr_in(address),
        .wd_in(write_data),
        .rd_out(read_data)
      );
    end else if (WIDTH == 64) begin : g_256x64
      fakeram_256x64 u_macro (
        .clk(clk),
        .ce_in(enable),
        .we_in(write_enable),
        .addr_in(address),
        .wd_in(write_data),
        .rd_out(read_data)
      );
    end else if (WIDTH == 128) begin : g_256x128
      fakeram_256x128 u_macro (
        .clk(clk),
        .ce_in(enable),
        .we_in(write_enable),
        .addr_in(address),
        .wd_in(write_data),
        .rd_out(read_data)
      );
    end
  endgenerate

endmodule
