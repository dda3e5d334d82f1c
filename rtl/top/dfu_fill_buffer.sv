// Fill buffer: assembles the two beats of every L2 fill into one of four record
// entries, reports the completion to the front end and returns two beat credits
// for each entry released. Descriptor and error fills are released when they are
// reported. An instance fill stays until its INSTALL, when the fill register (L1)
// takes the entry and drives every bank's fill_data. The descriptor word is
// caught from the beat that carries it, so it needs no path through the entries.
module dfu_fill_buffer
  import dfu_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        link_up,

  // Fill beats from L2
  input  logic                        l2_fill_valid,
  input  logic [FILL_BEAT_WIDTH-1:0]  l2_fill_data,
  input  logic [FETCH_TAG_WIDTH-1:0]  l2_fill_tag,
  input  logic                        l2_fill_last,
  input  logic                        l2_fill_error,
  output logic                        l2_fill_credit,

  // INSTALL from the front end's request register
  input  logic                        req_valid,
  input  logic [1:0]                  req_op,
  input  logic [FILL_INDEX_WIDTH-1:0] req_fill_index,
  output logic [RECORD_WIDTH-1:0]     fill_data,

  // Completions to the front end
  output logic                        filled_valid,
  output logic [FETCH_TAG_WIDTH-1:0]  filled_tag,
  output logic                        filled_error,
  output logic [FILL_INDEX_WIDTH-1:0] filled_index,
  output logic [DESC_WIDTH-1:0]       filled_desc,

  // Any error beat since the core reset, for STATUS.FILL_ERROR
  output logic                        fill_error_flag
);

  localparam int CREDIT_WIDTH = $clog2(FILL_BEAT_CREDITS) + 1;

  // Beat decode
  logic beat;
  logic first_beat;
  logic last_beat;
  logic descriptor_fill;
  logic error_seen;
  logic fill_failed;
  logic release_now;
  logic install;

  assign beat = l2_fill_valid && link_up;
  assign first_beat = beat && !l2_fill_last;
  assign last_beat = beat && l2_fill_last;
  assign descriptor_fill = l2_fill_tag[5:3] == DESC_FETCH_TAG_BASE[5:3];
  assign fill_failed = error_seen || l2_fill_error;
  assign release_now = last_beat && (descriptor_fill || fill_failed);
  assign install = req_valid && req_op == OP_INSTALL;

  // Entry allocation
  logic [FILL_ENTRIES-1:0]     busy;
  logic [FILL_INDEX_WIDTH-1:0] free_entry;
  logic [FILL_INDEX_WIDTH-1:0] current_entry;
  logic [FILL_ENTRIES-1:0]     allocate_mask;
  logic [FILL_ENTRIES-1:0]     release_mask;

  always_comb begin
    free_entry = '0;
    for (int index = FILL_ENTRIES - 1; index >= 0; index--) begin
      if (!busy[index]) begin
        free_entry = FILL_INDEX_WIDTH'(index);
      end
    end
  end

  always_comb begin
    allocate_mask = '0;
    release_mask = '0;
    if (first_beat) begin
      allocate_mask[free_entry] = 1'b1;
    end
    if (install) begin
      release_mask[req_fill_index] = 1'b1;
    end
    if (release_now) begin
      release_mask[current_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !link_up) begin
      busy <= '0;
    end else begin
      busy <= (busy | allocate_mask) & ~release_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      current_entry <= free_entry;
      error_seen <= l2_fill_error;
    end
  end

  // Entry storage, one gated half per beat
  logic [FILL_BEAT_WIDTH-1:0] entry_low [FILL_ENTRIES];
  logic [FILL_BEAT_WIDTH-1:0] entry_high [FILL_ENTRIES];

  for (genvar index = 0; index < FILL_ENTRIES; index++) begin : g_entry
    logic low_clk;
    logic high_clk;

    dfu_clock_gate u_low_gate (
      .clk(clk),
      .enable(first_beat && free_entry == index),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    dfu_clock_gate u_high_gate (
      .clk(clk),
      .enable(last_beat && current_entry == index),
      .test_enable(scan_en),
      .gated_clk(high_clk)
    );

    logic [FILL_BEAT_WIDTH-1:0] stored_low;
    logic [FILL_BEAT_WIDTH-1:0] stored_high;

    always_ff @(posedge low_clk) begin
      stored_low <= l2_fill_data;
    end

    always_ff @(posedge high_clk) begin
      stored_high <= l2_fill_data;
    end

    assign entry_low[index] = stored_low;
    assign entry_high[index] = stored_high;
  end

  // Fill register (L1). The entry select comes straight from the front end's
  // request register at the far end of the column, so nothing else sits on it.
  logic fill_clk;

  dfu_clock_gate u_fill_gate (
    .clk(clk),
    .enable(install),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= {entry_high[req_fill_index], entry_low[req_fill_index]};
  end

  // Descriptor word. It is gated rather than held by a mux, to keep the late
  // beat controls off 64 register inputs.
  logic [DESC_WIDTH-1:0] desc_word;
  logic                  desc_beat;
  logic                  desc_clk;

  assign desc_beat = beat && descriptor_fill && l2_fill_tag[2] == l2_fill_last;

  dfu_clock_gate u_desc_gate (
    .clk(clk),
    .enable(desc_beat),
    .test_enable(scan_en),
    .gated_clk(desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_word <= l2_fill_data[l2_fill_tag[1:0]*DESC_WIDTH +: DESC_WIDTH];
  end

  assign filled_desc = desc_word;

  // Completion report
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filled_valid <= 1'b0;
    end else begin
      filled_valid <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    filled_tag <= l2_fill_tag;
    filled_error <= fill_failed;
    filled_index <= current_entry;
  end

  // Sticky fill error
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_error_flag <= 1'b0;
    end else if (beat && l2_fill_error) begin
      fill_error_flag <= 1'b1;
    end
  end

  // Beat credits, two per released entry, one pulse a cycle
  logic [CREDIT_WIDTH-1:0] credits_owed;
  logic [1:0]              releases;
  logic                    credit_now;

  assign releases = 2'(install) + 2'(release_now);
  assign credit_now = credits_owed != '0;

  always_ff @(posedge clk) begin
    if (!reset_n || !link_up) begin
      credits_owed <= '0;
      l2_fill_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + {releases, 1'b0} - CREDIT_WIDTH'(credit_now);
      l2_fill_credit <= credit_now;
    end
  end

endmodule
