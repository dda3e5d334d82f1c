// Asking side of a four-phase level handshake across clock domains
module dfu_handshake_ask (
  input  logic clk,
  input  logic reset_n,
  input  logic start,
  input  logic ack_in,
  output logic req_out,
  output logic done,
  output logic idle
);

  logic ack_sync;

  dfu_sync u_ack_sync (
    .clk(clk),
    .data_in(ack_in),
    .data_out(ack_sync)
  );

  assign idle = !req_out && !ack_sync;
  assign done = req_out && ack_sync;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_out <= 1'b0;
    end else if (idle && start) begin
      req_out <= 1'b1;
    end else if (done) begin
      req_out <= 1'b0;
    end
  end

endmodule
