// Event counters (clk) with the held snapshot that the APB side reads
module dfu_counters
  import dfu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,

  input  logic                                  evt_query,
  input  logic                                  evt_result,
  input  logic                                  evt_hit,
  input  logic                                  evt_miss,
  input  logic                                  evt_desc_miss,
  input  logic                                  evt_fault,

  input  logic                                  snapshot_req,
  output logic                                  snapshot_ack,
  output logic [COUNTER_COUNT-1:0][31:0]        snapshot
);

  // Event register, to take the wires from the front end in a cycle of their own
  logic [COUNTER_COUNT-1:0] event_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_q <= '0;
    end else begin
      event_q <= {evt_fault, evt_desc_miss, evt_miss, evt_hit, evt_result, evt_query};
    end
  end

  // Counters
  logic [COUNTER_COUNT-1:0][31:0] count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      for (int index = 0; index < COUNTER_COUNT; index++) begin
        count[index] <= count[index] + 32'(event_q[index]);
      end
    end
  end

  // Snapshot, answered at once and held until the next request. The answer goes
  // on through a core reset, so the APB side sees the cleared counts within a round.
  logic snapshot_asked;

  dfu_handshake_answer u_snapshot_answer (
    .clk(clk),
    .req_in(snapshot_req),
    .answer(1'b1),
    .ack_out(snapshot_ack),
    .asked(snapshot_asked)
  );

  always_ff @(posedge clk) begin
    if (snapshot_asked) begin
      snapshot <= count;
    end
  end

endmodule
