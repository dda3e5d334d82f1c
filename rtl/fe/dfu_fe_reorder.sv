// Reorder buffer of 64 slots. A slot is taken at F1 in acceptance order, completes when its
// HIT or fault is known, and is read out in slot order. Slot state lives in flops and the
// 512-bit records in eight 64x64 register files, written from the response register.
// Waiting slots of an entry that installs or fails are marked for the replay pass.
module dfu_fe_reorder
  import dfu_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32,
  localparam int ENTRY_WIDTH = $clog2(TRACKER_ENTRIES)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Allocation at F1
  input  logic                      f1_load,
  input  logic                      f1_new,
  input  logic [SLOT_WIDTH-1:0]     f1_slot,
  input  logic [RAY_ID_WIDTH-1:0]   f1_ray_id,
  input  logic [RAY_MASK_WIDTH-1:0] f1_mask,
  output logic [SLOT_WIDTH-1:0]     tail_slot,
  output logic                      slot_full,
  output logic                      slot_empty,

  // F5 outcome
  input  logic                      f5_go,
  input  logic [SLOT_WIDTH-1:0]     f5_slot,
  input  logic [ENTRY_WIDTH-1:0]    f5_entry,
  input  logic                      f5_wait,
  input  logic                      f5_fault_complete,

  // Bank responses
  input  logic                      rsp_valid,
  input  logic                      rsp_hit,
  input  logic                      rsp_visible,
  input  logic [SLOT_WIDTH-1:0]     rsp_slot,
  input  logic [RECORD_WIDTH-1:0]   rsp_record,
  output logic                      response_valid,
  output logic                      response_hit,
  output logic [ENTRY_WIDTH-1:0]    response_entry,
  input  logic                      response_fault,
  input  logic                      response_wait,

  // Replay pass
  output logic                      replay_pending,
  output logic                      replay_valid,
  output logic [SLOT_WIDTH-1:0]     replay_slot,
  output logic [ENTRY_WIDTH-1:0]    replay_entry,
  output logic [RAY_MASK_WIDTH-1:0] replay_mask,
  input  logic                      replay_go,
  input  logic                      replay_failed,

  // Slot release
  input  logic                      mark_valid,
  input  logic [ENTRY_WIDTH-1:0]    mark_entry,

  // Read-out
  input  logic                      result_space,
  output logic                      read_valid,
  output logic [RECORD_WIDTH-1:0]   read_record,
  output logic [RAY_ID_WIDTH-1:0]   read_ray_id,
  output logic                      read_fault,
  output logic                      read_visible
);

  localparam int RECORD_WORDS = RECORD_WIDTH / 64;

  // Slot state
  logic [SLOT_COUNT-1:0]     complete;
  logic [SLOT_COUNT-1:0]     fault;
  logic [SLOT_COUNT-1:0]     visible;
  logic [SLOT_COUNT-1:0]     waiting;
  logic [SLOT_COUNT-1:0]     replay;
  logic [ENTRY_WIDTH-1:0]    entry [SLOT_COUNT];
  logic [RAY_ID_WIDTH-1:0]   ray_id [SLOT_COUNT];
  logic [RAY_MASK_WIDTH-1:0] ray_mask [SLOT_COUNT];

  logic [SLOT_WIDTH:0]       head;
  logic [SLOT_WIDTH:0]       tail;
  logic                      read_enable;
  logic                      read_meta_clk;

  logic                      rsp_valid_q;
  logic                      rsp_hit_q;
  logic                      rsp_visible_q;
  logic [SLOT_WIDTH-1:0]     rsp_slot_q;
  logic [RECORD_WIDTH-1:0]   rsp_record_q;

  logic [SLOT_COUNT-1:0]     replay_select;
  logic                      replay_pick;
  logic [SLOT_WIDTH-1:0]     pick_slot;
  logic [ENTRY_WIDTH-1:0]    pick_entry;
  logic [RAY_MASK_WIDTH-1:0] pick_mask;

  // Response input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_hit_q <= rsp_hit;
    rsp_visible_q <= rsp_visible;
    rsp_slot_q <= rsp_slot;
    rsp_record_q <= rsp_record;
  end

  assign response_valid = rsp_valid_q;
  assign response_hit = rsp_hit_q;
  assign response_entry = entry[rsp_slot_q];

  // Pointers
  assign tail_slot = tail[SLOT_WIDTH-1:0];
  assign slot_full = (tail[SLOT_WIDTH] != head[SLOT_WIDTH]) & (tail[SLOT_WIDTH-1:0] == head[SLOT_WIDTH-1:0]);
  assign slot_empty = (tail == head);

  // result_space comes late from result_ready, so it enters the read enable in one gate
  assign read_enable = complete[head[SLOT_WIDTH-1:0]] & (~read_valid | result_space);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      read_valid <= 1'b0;
    end else begin
      head <= head + (SLOT_WIDTH+1)'(read_enable);
      tail <= tail + (SLOT_WIDTH+1)'(f1_load);
      read_valid <= read_enable | (read_valid & ~result_space);
    end
  end

  // Replay pick, lowest slot first. The picked slot waits in a register for its turn on
  // req_, which keeps the 64-way pick out of the request and count paths.
  assign replay_pending = (|replay) | replay_valid;
  assign replay_select = replay & (~replay + 1'b1);
  assign replay_pick = (|replay) & (~replay_valid | replay_go);

  always_comb begin
    pick_slot = '0;
    pick_entry = '0;
    pick_mask = '0;
    for (int s = 0; s < SLOT_COUNT; s++) begin
      if (replay_select[s]) begin
        pick_slot = pick_slot | SLOT_WIDTH'(s);
        pick_entry = pick_entry | entry[s];
        pick_mask = pick_mask | ray_mask[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= replay_pick | (replay_valid & ~replay_go);
    end
  end

  always_ff @(posedge clk) begin
    if (replay_pick) begin
      replay_slot <= pick_slot;
      replay_entry <= pick_entry;
      replay_mask <= pick_mask;
    end
  end

  // Slot update
  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_slot
    logic f5_here;
    logic rsp_here;
    logic replay_here;
    logic read_here;
    logic release_slot;
    logic done_hit;
    logic done_fault;
    logic query_clk;
    logic [RAY_ID_WIDTH-1:0] ray_id_q;
    logic [RAY_MASK_WIDTH-1:0] ray_mask_q;

    assign f5_here = f5_go & (f5_slot == SLOT_WIDTH'(s));
    assign rsp_here = rsp_valid_q & (rsp_slot_q == SLOT_WIDTH'(s));
    assign replay_here = replay_go & (replay_slot == SLOT_WIDTH'(s));
    assign read_here = read_enable & (head[SLOT_WIDTH-1:0] == SLOT_WIDTH'(s));
    // Only the entry installed or failed this cycle releases its slots, and slots of other
    // entries keep waiting. A slot made waiting in this same cycle never belongs to it,
    // because F5 holds during an INSTALL and an error fill turns a wait into a fault.
    assign release_slot = mark_valid & waiting[s] & (entry[s] == mark_entry);
    assign done_hit = rsp_here & rsp_hit_q;
    assign done_fault = (f5_here & f5_fault_complete) | (rsp_here & response_fault) | (replay_here & replay_failed);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        complete[s] <= 1'b0;
        waiting[s] <= 1'b0;
        replay[s] <= 1'b0;
      end else begin
        if (done_hit || done_fault) begin
          complete[s] <= 1'b1;
        end else if (read_here) begin
          complete[s] <= 1'b0;
        end

        if ((f5_here && f5_wait) || (rsp_here && response_wait)) begin
          waiting[s] <= 1'b1;
        end else if (release_slot) begin
          waiting[s] <= 1'b0;
        end

        if (release_slot) begin
          replay[s] <= 1'b1;
        end else if (replay_pick && replay_select[s]) begin
          replay[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (done_hit) begin
        fault[s] <= 1'b0;
        visible[s] <= rsp_visible_q;
      end else if (done_fault) begin
        fault[s] <= 1'b1;
        visible[s] <= 1'b0;
      end

      if (f5_here) begin
        entry[s] <= f5_entry;
      end
    end

    dfu_clock_gate u_query_gate (
      .clk(clk),
      .enable(f1_new & (f1_slot == SLOT_WIDTH'(s))),
      .test_enable(scan_en),
      .gated_clk(query_clk)
    );

    always_ff @(posedge query_clk) begin
      ray_id_q <= f1_ray_id;
      ray_mask_q <= f1_mask;
    end

    assign ray_id[s] = ray_id_q;
    assign ray_mask[s] = ray_mask_q;
  end

  // Record store, written from the response register
  for (genvar w = 0; w < RECORD_WORDS; w++) begin : g_record
    dfu_rf_2p u_record (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(head[SLOT_WIDTH-1:0]),
      .read_data(read_record[64*w +: 64]),
      .write_enable(rsp_valid_q & rsp_hit_q),
      .write_address(rsp_slot_q),
      .write_data(rsp_record_q[64*w +: 64])
    );
  end

  // Read-out status, captured with the read
  dfu_clock_gate u_read_meta_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_meta_clk)
  );

  always_ff @(posedge read_meta_clk) begin
    read_ray_id <= ray_id[head[SLOT_WIDTH-1:0]];
    read_fault <= fault[head[SLOT_WIDTH-1:0]];
    read_visible <= visible[head[SLOT_WIDTH-1:0]];
  end

endmodule
