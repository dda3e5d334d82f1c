// Answering side of a four-phase level handshake across clock domains. It has no
// reset: the acknowledge follows the synchronized request, so a reset of either
// domain never withdraws an acknowledge that the asking side may still be using.
// The caller loads its data at asked && answer, the edge at which the acknowledge
// rises, and that data then holds until the next request.
module dfu_handshake_answer (
  input  logic clk,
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
    ack_out <= req_sync && (ack_out || answer);
  end

endmodule
