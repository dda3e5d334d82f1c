// Query input: a two-entry skid queue ahead of F1, where the reorder slot is allocated.
// query_ready_next is a flop fed only by the queue occupancy and the accepting flag, so a
// hold decided at F3 or F5 in the cycle of an acceptance is absorbed by the skid queue. An accepted query goes straight into
// F1 when the queue is empty and F1 is free, so the queue stays empty at full rate.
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
  logic                   skid0_valid;
  logic                   skid0_valid_next;
  logic                   skid1_valid;
  logic [QUERY_WIDTH-1:0] skid0;
  logic [QUERY_WIDTH-1:0] skid1;
  logic                   f1_free;
  logic                   pop;
  logic                   push;
  logic                   skid0_load;
  logic                   skid1_load;
  logic                   skid0_clk;
  logic                   skid1_clk;
  logic                   f1_clk;

  // Ready, and our copy of the top's ready register. The port's rst_n goes straight into
  // the source flop, so query_ready_next is already low in the first cycle of reset.
  always_ff @(posedge clk) begin
    ready_source <= rst_n_port & accepting & ~skid0_valid_next;
  end

  assign query_ready_next = ready_source;
  assign accept = query_valid & ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_source;
    end
  end

  // Skid queue
  assign f1_free = ~f1_valid | f2_ready;
  assign f1_load = f1_free & ~slot_full & (skid0_valid | accept);
  assign pop = f1_load & skid0_valid;
  assign push = accept & (skid0_valid | ~f1_load);

  // A push never meets a full queue: ready was only given with the queue empty a cycle
  // earlier, so at most one entry can have arrived since.
  assign skid0_load = (pop & (skid1_valid | push)) | (~skid0_valid & push);
  assign skid1_load = push & skid0_valid & ~pop;

  assign skid0_valid_next = push | skid1_valid | (skid0_valid & ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid0_valid <= 1'b0;
      skid1_valid <= 1'b0;
    end else begin
      skid0_valid <= skid0_valid_next;
      skid1_valid <= (skid1_valid | (push & skid0_valid)) & ~pop;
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

  always_ff @(posedge skid0_clk) begin
    skid0 <= skid1_valid ? skid1 : query_data;
  end

  always_ff @(posedge skid1_clk) begin
    skid1 <= query_data;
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
    f1_query <= skid0_valid ? skid0 : query_data;
    f1_slot <= tail_slot;
  end

  assign input_idle = ~ready_q & ~skid0_valid;

endmodule
