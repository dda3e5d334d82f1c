// Four-phase rules of the top's clock-domain handshakes, seen on the answering clock
module dfu_handshake_check
  import dfu_ref_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input logic             answer_clk,
  input logic             req,
  input logic             ack,
  input logic [WIDTH-1:0] data
);

  logic             ack_before;
  logic [WIDTH-1:0] data_before;

  // The asking side samples the data while it sees the acknowledge high, up to a few
  // cycles of its own clock after the acknowledge rose. A zero-delay run never shows a
  // half-changed capture, so we fail the causes instead: an acknowledge withdrawn while
  // the request is high, and data that changes at any edge but the acknowledge's rise.
  // Values are taken 50 ps after the edge, before the other side can have answered it.
  always @(posedge answer_clk) begin
    #0.05;
    if (powered_up && !$isunknown({ack_before, data_before})) begin
      if (ack_before === 1'b1 && ack === 1'b0 && req !== 1'b0) begin
        fail($sformatf("%m: acknowledge fell at %0.1f ns while the request was high", $realtime));
      end
      if (data !== data_before && !(ack_before === 1'b0 && ack === 1'b1)) begin
        fail($sformatf("%m: data changed at %0.1f ns outside the acknowledge's rise (acknowledge %b to %b, request %b)",
                       $realtime, ack_before, ack, req));
      end
    end
    ack_before = ack;
    data_before = data;
  end

endmodule

// Bound to the top's RTL nets, so only the project's own bench runs read this file
bind dfu_top dfu_handshake_check #(.WIDTH(COUNTER_COUNT * 32)) u_counter_check (
  .answer_clk(clk), .req(counter_req), .ack(counter_ack), .data(counter_snapshot));
bind dfu_top dfu_handshake_check #(.WIDTH(LINE_WIDTH)) u_load_check (
  .answer_clk(pclk), .req(load_req), .ack(load_ack), .data(heap_snapshot));
bind dfu_top dfu_handshake_check #(.WIDTH(1)) u_commit_check (
  .answer_clk(clk), .req(commit_req), .ack(commit_ack), .data(1'b0));
