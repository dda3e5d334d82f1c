// Answering side of a four-phase level handshake across clock domains
module dfu_handshake_answer (
  input  logic clk,
  input  logic reset_n,
  input  logic req_in,
  input  logic answer,
  output logic ack_out,
  output logic asked
);

  logic req_sync;

  dfu_sync u_req_sync (
    .clk(clk),
    .data_in(req_in),
    .data_out(req_sync)
  );

  assign asked = req_sync && !ack_out;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_out <= 1'b0;
    end else begin
      ack_out <= req_sync && (ack_out || answer);
    end
  end

endmodule
