// Tracker of instance lines in flight, stage F5. Each cycle the F5 query's line is compared
// with every valid entry: the same line joins it, a live entry on the same bank set holds F5,
// and otherwise a free entry is allocated in LOOKUP. An entry counts its outstanding READs
// and its incomplete slots, moves through FETCHING, INSTALLED and FAILED on bank misses,
// fills and installs, and is freed when both counts reach zero.
module dfu_fe_tracker
  import dfu_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32,
  localparam int ENTRY_WIDTH = $clog2(TRACKER_ENTRIES)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // F5 query
  input  logic                        f5_valid,
  input  logic [LINE_WIDTH-1:0]       f5_line,
  input  logic                        f5_fault,
  input  logic                        f5_allowed,
  output logic                        f5_go,
  output logic                        f5_read,
  output logic                        f5_wait,
  output logic                        f5_fault_complete,
  output logic [ENTRY_WIDTH-1:0]      f5_entry,

  // Bank response of this cycle
  input  logic                        rsp_valid,
  input  logic                        rsp_hit,
  input  logic [ENTRY_WIDTH-1:0]      rsp_entry,
  output logic                        rsp_fault,
  output logic                        rsp_wait,

  // Replay pass
  input  logic                        replay_go,
  input  logic [ENTRY_WIDTH-1:0]      replay_entry,
  output logic                        replay_failed,

  // Fill completions for tracker entries
  input  logic                        fill_valid,
  input  logic [ENTRY_WIDTH-1:0]      fill_entry,
  input  logic                        fill_error,
  input  logic [FILL_INDEX_WIDTH-1:0] fill_index,

  // Install and the line for INSTALL or replay
  input  logic                        install_go,
  output logic                        install_valid,
  output logic [FILL_INDEX_WIDTH-1:0] install_fill_index,
  output logic [LINE_WIDTH-1:0]       request_line,

  // Waiting slots to release
  output logic                        mark_valid,
  output logic [ENTRY_WIDTH-1:0]      mark_entry,

  // Line fetches
  input  logic                        fetch_grant,
  output logic                        fetch_pending_any,
  output logic [ENTRY_WIDTH-1:0]      fetch_entry,
  output logic [LINE_WIDTH-1:0]       fetch_line
);

  localparam int COUNT_WIDTH = SLOT_WIDTH + 1;

  typedef enum logic [1:0] {
    LOOKUP,
    FETCHING,
    INSTALLED,
    FAILED
  } entry_state_t;

  // Entry fields
  logic [TRACKER_ENTRIES-1:0] valid;
  entry_state_t               state [TRACKER_ENTRIES];
  logic [LINE_WIDTH-1:0]      line [TRACKER_ENTRIES];
  logic [COUNT_WIDTH-1:0]     reads [TRACKER_ENTRIES];
  logic [COUNT_WIDTH-1:0]     slots [TRACKER_ENTRIES];
  logic [TRACKER_ENTRIES-1:0] filled;
  logic [FILL_INDEX_WIDTH-1:0] filled_index [TRACKER_ENTRIES];
  logic [TRACKER_ENTRIES-1:0] refetched;
  logic [TRACKER_ENTRIES-1:0] fetch_pending;

  // Per-entry views of this cycle
  logic [TRACKER_ENTRIES-1:0] line_match;
  logic [TRACKER_ENTRIES-1:0] set_match;
  logic [TRACKER_ENTRIES-1:0] failing;
  logic [TRACKER_ENTRIES-1:0] alloc_select;
  logic [TRACKER_ENTRIES-1:0] install_candidate;
  logic [TRACKER_ENTRIES-1:0] install_select;
  logic [TRACKER_ENTRIES-1:0] fetch_candidate;
  logic [TRACKER_ENTRIES-1:0] fetch_select;
  logic [TRACKER_ENTRIES-1:0] request_select;
  logic [TRACKER_ENTRIES-1:0] rsp_select;
  logic [TRACKER_ENTRIES-1:0] replay_select;
  logic [TRACKER_ENTRIES-1:0] fill_select;

  logic                       line_known;
  logic                       set_busy;
  logic                       free_any;
  logic                       fill_failure;
  entry_state_t               join_state;
  entry_state_t               rsp_state;
  logic                       rsp_refetched;
  logic                       join_failed;
  logic                       join_fetching;
  logic                       f5_alloc;
  logic                       f5_join;
  logic [ENTRY_WIDTH-1:0]     join_entry;
  logic [ENTRY_WIDTH-1:0]     alloc_entry;
  logic [ENTRY_WIDTH-1:0]     install_entry;

  // Fill decode
  assign fill_failure = fill_valid & fill_error;

  for (genvar i = 0; i < TRACKER_ENTRIES; i++) begin : g_select
    assign fill_select[i] = fill_valid & (fill_entry == ENTRY_WIDTH'(i));
    assign rsp_select[i] = rsp_valid & (rsp_entry == ENTRY_WIDTH'(i));
    assign replay_select[i] = replay_go & (replay_entry == ENTRY_WIDTH'(i));
    assign failing[i] = fill_failure & (fill_entry == ENTRY_WIDTH'(i));
  end

  // Line match
  for (genvar i = 0; i < TRACKER_ENTRIES; i++) begin : g_match
    assign line_match[i] = valid[i] & (line[i] == f5_line);
    assign set_match[i] = valid[i] & (line[i][BANK_SET_WIDTH+1:0] == f5_line[BANK_SET_WIDTH+1:0]);
  end

  assign line_known = |line_match;
  assign set_busy = |set_match;
  assign free_any = ~&valid;

  // Free entry and pick vectors, lowest index first
  assign alloc_select = ~valid & (valid + 1'b1);

  always_comb begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      install_candidate[i] = valid[i] & (state[i] == FETCHING) & filled[i] & (reads[i] == '0);
      fetch_candidate[i] = valid[i] & fetch_pending[i];
    end
  end

  assign install_select = install_candidate & (~install_candidate + 1'b1);
  assign fetch_select = fetch_candidate & (~fetch_candidate + 1'b1);

  // An error fill in this cycle holds the install back a cycle, so at most one entry
  // releases its waiting slots per cycle.
  assign install_valid = (|install_candidate) & ~fill_failure;
  assign fetch_pending_any = |fetch_candidate;

  // Joined entry. A fill error arriving now counts as FAILED already, because the slot
  // release for it looks only at slots that were waiting before this cycle. A MISS arriving
  // now is not looked at: a joiner that sends a READ to a line just gone FETCHING gets a
  // MISS back and waits like any other.
  always_comb begin
    join_state = LOOKUP;
    join_entry = '0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      if (line_match[i]) begin
        join_state = entry_state_t'(join_state | (failing[i] ? FAILED : state[i]));
        join_entry = join_entry | ENTRY_WIDTH'(i);
      end
    end
  end

  always_comb begin
    alloc_entry = '0;
    install_entry = '0;
    fetch_entry = '0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      if (alloc_select[i]) begin
        alloc_entry = alloc_entry | ENTRY_WIDTH'(i);
      end
      if (install_select[i]) begin
        install_entry = install_entry | ENTRY_WIDTH'(i);
      end
      if (fetch_select[i]) begin
        fetch_entry = fetch_entry | ENTRY_WIDTH'(i);
      end
    end
  end

  // F5 decision
  assign join_failed = (join_state == FAILED);
  assign join_fetching = (join_state == FETCHING);
  assign f5_go = f5_valid & f5_allowed & (f5_fault | line_known | (~set_busy & free_any));
  assign f5_alloc = f5_go & ~f5_fault & ~line_known;
  assign f5_join = f5_go & ~f5_fault & line_known;
  assign f5_read = f5_alloc | (f5_join & ~join_failed & ~join_fetching);
  assign f5_wait = f5_join & join_fetching;
  assign f5_fault_complete = f5_go & (f5_fault | join_failed);
  assign f5_entry = line_known ? join_entry : alloc_entry;

  // Response outcome. A MISS that meets an error fill for its entry in the same cycle
  // completes with fault instead of waiting, for the same reason. With a good fill it
  // waits, and the INSTALL cannot go before its READ count has dropped to zero.
  always_comb begin
    rsp_state = LOOKUP;
    rsp_refetched = 1'b0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      if (rsp_entry == ENTRY_WIDTH'(i)) begin
        rsp_state = failing[i] ? FAILED : state[i];
        rsp_refetched = refetched[i];
      end
    end
  end

  assign rsp_fault = ~rsp_hit & ((rsp_state == FAILED) | ((rsp_state == INSTALLED) & rsp_refetched));
  assign rsp_wait = ~rsp_hit & ~rsp_fault;

  always_comb begin
    replay_failed = 1'b0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      if (replay_entry == ENTRY_WIDTH'(i)) begin
        replay_failed = (state[i] == FAILED);
      end
    end
  end

  // Shared line read-out for INSTALL and replay, and the fetch line
  assign request_select = install_valid ? install_select : replay_select;

  always_comb begin
    request_line = '0;
    fetch_line = '0;
    install_fill_index = '0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      if (request_select[i]) begin
        request_line = request_line | line[i];
      end
      if (fetch_select[i]) begin
        fetch_line = fetch_line | line[i];
      end
      if (install_select[i]) begin
        install_fill_index = install_fill_index | filled_index[i];
      end
    end
  end

  // Waiting slots only exist on FETCHING entries, so a MISS that fails an INSTALLED entry
  // has none to release.
  assign mark_valid = install_go | fill_failure;
  assign mark_entry = install_go ? install_entry : fill_entry;

  // Entry update
  for (genvar i = 0; i < TRACKER_ENTRIES; i++) begin : g_entry
    logic                   allocate;
    logic                   joined;
    logic                   read_up;
    logic                   slot_up;
    logic                   miss;
    logic                   done_by_response;
    logic                   done_by_replay;
    logic [COUNT_WIDTH-1:0] reads_left;
    logic [COUNT_WIDTH-1:0] slots_left;
    logic [COUNT_WIDTH-1:0] reads_more;
    logic [COUNT_WIDTH-1:0] slots_more;
    logic                   release_entry;
    logic                   line_clk;
    logic [LINE_WIDTH-1:0]  line_q;

    assign allocate = f5_alloc & alloc_select[i];
    assign joined = f5_join & line_match[i];
    assign miss = rsp_select[i] & ~rsp_hit;

    // At most one READ leaves per cycle, so F5 and the replay pass never both count here
    assign read_up = allocate | (joined & ~join_failed & ~join_fetching) | (replay_select[i] & ~replay_failed);
    assign slot_up = allocate | (joined & ~join_failed);

    assign done_by_response = rsp_select[i] & (rsp_hit | rsp_fault);
    assign done_by_replay = replay_select[i] & replay_failed;
    assign reads_left = reads[i] - COUNT_WIDTH'(rsp_select[i]);
    assign slots_left = slots[i] - COUNT_WIDTH'(done_by_response) - COUNT_WIDTH'(done_by_replay);

    // The F5 increment comes last in the cycle, so it only selects between two sums
    assign reads_more = reads_left + COUNT_WIDTH'(1);
    assign slots_more = slots_left + COUNT_WIDTH'(1);

    // Counts reaching zero in the cycle F5 joins are kept alive by the join's increment
    assign release_entry = ~read_up & ~slot_up & (reads_left == '0) & (slots_left == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end else if (allocate) begin
        valid[i] <= 1'b1;
      end else if (release_entry) begin
        valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        state[i] <= LOOKUP;
        reads[i] <= COUNT_WIDTH'(1);
        slots[i] <= COUNT_WIDTH'(1);
        filled[i] <= 1'b0;
        refetched[i] <= 1'b0;
        fetch_pending[i] <= 1'b0;
      end else begin
        reads[i] <= read_up ? reads_more : reads_left;
        slots[i] <= slot_up ? slots_more : slots_left;

        if (failing[i]) begin
          state[i] <= FAILED;
        end else if (install_go && install_select[i]) begin
          state[i] <= INSTALLED;
          filled[i] <= 1'b0;
        end else if (miss && (state[i] == LOOKUP)) begin
          state[i] <= FETCHING;
          fetch_pending[i] <= 1'b1;
        end else if (miss && (state[i] == INSTALLED)) begin
          if (refetched[i]) begin
            state[i] <= FAILED;
          end else begin
            state[i] <= FETCHING;
            refetched[i] <= 1'b1;
            fetch_pending[i] <= 1'b1;
          end
        end

        if (fill_select[i] && !fill_error) begin
          filled[i] <= 1'b1;
        end

        if (fetch_grant && fetch_select[i]) begin
          fetch_pending[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (fill_select[i] && !fill_error) begin
        filled_index[i] <= fill_index;
      end
    end

    dfu_clock_gate u_line_gate (
      .clk(clk),
      .enable(allocate),
      .test_enable(scan_en),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_q <= f5_line;
    end

    assign line[i] = line_q;
  end

endmodule
