// Query input: the boundary register, a three-entry skid queue and F1, where the reorder
// slot is allocated. Every accepted query lands in the boundary register and moves on in
// the next cycle, straight into F1 when the queue is empty and F1 is free, otherwise into
// the queue. query_ready_next is a flop fed only by the queue occupancy and the accepting
// flag, so a hold decided at F3 or F5 in the cycle of an acceptance is absorbed by the queue.
module dfu_fe_query
  import dfu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n_port,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       query_valid,
  input  logic [QUERY_WIDTH-1:0]     query_data,
  output logic                       query_ready_next,
  output logic                       accept,

  input  logic                       accepting,
  input  logic                       f2_ready,
  input  logic                       slot_full,
  input  logic [SLOT_WIDTH-1:0]      tail_slot,
  output logic                       input_idle,

  output logic                       f1_load,
  output logic                       f1_valid,
  output logic                       f1_new,
  output logic [QUERY_WIDTH-1:0]     f1_query,
  output logic [SLOT_WIDTH-1:0]      f1_slot
);

  logic                   ready_source;
  logic                   ready_q;
  logic                   input_valid;
  logic [QUERY_WIDTH-1:0] input_query;
  logic                   skid0_valid;
  logic                   skid1_valid;
  logic                   skid2_valid;
  logic                   skid0_valid_next;
  logic                   skid1_valid_next;
  logic                   skid2_valid_next;
  logic [QUERY_WIDTH-1:0] skid0;
  logic [QUERY_WIDTH-1:0] skid1;
  logic [QUERY_WIDTH-1:0] skid2;
  logic                   f1_free;
  logic                   pop;
  logic                   push;
  logic                   push_at0;
  logic                   push_at1;
  logic                   push_at2;
  logic                   skid0_load;
  logic                   skid1_load;
  logic                   skid2_load;
  logic                   input_clk;
  logic                   skid0_clk;
  logic                   skid1_clk;
  logic                   skid2_clk;
  logic                   f1_clk;

  // Ready, and our copy of the top's ready register. The port's rst_n goes straight into
  // the source flop, so query_ready_next is already low in the first cycle of reset.
  always_ff @(posedge clk) begin
    ready_source <= rst_n_port & accepting & ~skid0_valid_next;
  end

  assign query_ready_next = ready_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_source;
    end
  end

  // Boundary register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= query_valid & ready_q;
    end
  end

  dfu_clock_gate u_input_gate (
    .clk(clk),
    .enable(ready_q),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_query <= query_data;
  end

  assign accept = input_valid;

  // Skid queue
  // Three entries: ready is decided from the next cycle's occupancy and reaches the pins
  // two registers later, and a query accepted then waits a cycle in the boundary register.
  // If F1 stops right after ready was decided with the queue empty, the queries accepted
  // in that cycle and the two after it all land here before ready is seen low.
  assign f1_free = ~f1_valid | f2_ready;
  assign f1_load = f1_free & ~slot_full & (skid0_valid | input_valid);
  assign pop = f1_load & skid0_valid;
  assign push = input_valid & (skid0_valid | ~f1_load);

  // Position of the pushed query, counted after the pop
  assign push_at0 = push & (~skid0_valid | (pop & ~skid1_valid));
  assign push_at1 = push & ((skid0_valid & ~skid1_valid & ~pop) | (pop & skid1_valid & ~skid2_valid));
  assign push_at2 = push & ((skid1_valid & ~skid2_valid & ~pop) | (pop & skid2_valid));

  assign skid0_load = (pop & skid1_valid) | push_at0;
  assign skid1_load = (pop & skid2_valid) | push_at1;
  assign skid2_load = push_at2;

  assign skid0_valid_next = push | (pop ? skid1_valid : skid0_valid);
  assign skid1_valid_next = push ? (pop ? skid1_valid : skid0_valid) : (pop ? skid2_valid : skid1_valid);
  assign skid2_valid_next = push ? (pop ? skid2_valid : skid1_valid) : (~pop & skid2_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid0_valid <= 1'b0;
      skid1_valid <= 1'b0;
      skid2_valid <= 1'b0;
    end else begin
      skid0_valid <= skid0_valid_next;
      skid1_valid <= skid1_valid_next;
      skid2_valid <= skid2_valid_next;
    end
  end

  dfu_clock_gate u_skid0_gate (
    .clk(clk),
    .enable(skid0_load),
    .test_enable(scan_en),
    .gated_clk(skid0_clk)
  );

  dfu_clock_gate u_skid1_gate (
    .clk(clk),
    .enable(skid1_load),
    .test_enable(scan_en),
    .gated_clk(skid1_clk)
  );

  dfu_clock_gate u_skid2_gate (
    .clk(clk),
    .enable(skid2_load),
    .test_enable(scan_en),
    .gated_clk(skid2_clk)
  );

  always_ff @(posedge skid0_clk) begin
    skid0 <= skid1_valid ? skid1 : input_query;
  end

  always_ff @(posedge skid1_clk) begin
    skid1 <= skid2_valid ? skid2 : input_query;
  end

  always_ff @(posedge skid2_clk) begin
    skid2 <= input_query;
  end

  // F1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f1_new <= 1'b0;
    end else begin
      f1_valid <= f1_load | (f1_valid & ~f2_ready);
      f1_new <= f1_load;
    end
  end

  dfu_clock_gate u_f1_gate (
    .clk(clk),
    .enable(f1_load),
    .test_enable(scan_en),
    .gated_clk(f1_clk)
  );

  always_ff @(posedge f1_clk) begin
    f1_query <= skid0_valid ? skid0 : input_query;
    f1_slot <= tail_slot;
  end

  assign input_idle = ~ready_q & ~input_valid & ~skid0_valid;

endmodule
