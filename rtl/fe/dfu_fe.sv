module dfu_fe
  import dfu_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [1:0]                  scan_in,
  output logic [1:0]                  scan_out,

  // Query port
  input  logic                        query_valid,
  input  logic [QUERY_WIDTH-1:0]      query_data,
  output logic                        query_ready_next,

  // Result port
  output logic                        result_valid,
  output logic [RESULT_WIDTH-1:0]     result_data,
  input  logic                        result_ready,

  // Bank requests
  output logic                        req_valid,
  output logic [1:0]                  req_op,
  output logic [1:0]                  req_bank,
  output logic [BANK_SET_WIDTH-1:0]   req_set,
  output logic [BANK_TAG_WIDTH-1:0]   req_tag,
  output logic [RAY_MASK_WIDTH-1:0]   req_mask,
  output logic [SLOT_WIDTH-1:0]       req_slot,
  output logic [FILL_INDEX_WIDTH-1:0] req_fill_index,

  // Bank responses
  input  logic                        rsp_valid,
  input  logic                        rsp_hit,
  input  logic                        rsp_visible,
  input  logic [SLOT_WIDTH-1:0]       rsp_slot,
  input  logic [RECORD_WIDTH-1:0]     rsp_record,

  // Line fetches to the L2 request queue
  output logic                        fetch_valid,
  output logic [LINE_WIDTH-1:0]       fetch_line,
  output logic [FETCH_TAG_WIDTH-1:0]  fetch_tag,
  input  logic                        fetch_ready,

  // Fill completions
  input  logic                        filled_valid,
  input  logic [FETCH_TAG_WIDTH-1:0]  filled_tag,
  input  logic                        filled_error,
  input  logic [FILL_INDEX_WIDTH-1:0] filled_index,
  input  logic [DESC_WIDTH-1:0]       filled_desc,

  // Configuration
  input  logic [LINE_WIDTH-1:0]       cfg_heap_base,
  input  logic                        cfg_load,
  input  logic                        cfg_commit,

  // Counter events
  output logic                        evt_query,
  output logic                        evt_result,
  output logic                        evt_hit,
  output logic                        evt_miss,
  output logic                        evt_desc_miss,
  output logic                        evt_fault,
  output logic                        evt_drained
);

  localparam int ENTRY_WIDTH = $clog2(TRACKER_ENTRIES);
  localparam int F5_WIDTH = LINE_WIDTH + 1 + RAY_MASK_WIDTH + SLOT_WIDTH;

  logic                            rst_n_q;

  logic                            filled_valid_q;
  logic [FETCH_TAG_WIDTH-1:0]      filled_tag_q;
  logic                            filled_error_q;
  logic [FILL_INDEX_WIDTH-1:0]     filled_index_q;
  logic [DESC_WIDTH-1:0]           filled_desc_q;
  logic                            desc_fill;
  logic                            instance_fill;

  logic [LINE_WIDTH-1:0]           heap_base;
  logic                            accepting;
  logic                            sweep_write;
  logic [DESC_INDEX_WIDTH-1:0]     sweep_address;
  logic                            clear_request;
  logic                            drained;
  logic                            idle;

  logic                            accept;
  logic                            input_idle;
  logic                            f1_load;
  logic                            f1_valid;
  logic                            f1_new;
  logic [QUERY_WIDTH-1:0]          f1_query;
  logic [SLOT_WIDTH-1:0]           f1_slot;
  logic                            f2_ready;

  logic                            desc_request;
  logic [LINE_WIDTH-1:0]           desc_line;
  logic [2:0]                      desc_word;
  logic                            desc_sent;

  logic                            f3_advance;
  logic [INSTANCE_INDEX_WIDTH-1:0] f3_instance;
  logic [DESC_WIDTH-1:0]           f3_desc;
  logic [RAY_MASK_WIDTH-1:0]       f3_mask;
  logic [SLOT_WIDTH-1:0]           f3_slot;
  logic                            f3_fault;
  logic                            f4_ready;

  logic                            f4_push;
  logic [LINE_WIDTH-1:0]           f4_line;
  logic                            f4_fault;
  logic [RAY_MASK_WIDTH-1:0]       f4_mask;
  logic [SLOT_WIDTH-1:0]           f4_slot;
  logic                            buffer_ready;

  logic                            f5_valid;
  logic [F5_WIDTH-1:0]             f5_data;
  logic [LINE_WIDTH-1:0]           f5_line;
  logic                            f5_fault;
  logic [RAY_MASK_WIDTH-1:0]       f5_mask;
  logic [SLOT_WIDTH-1:0]           f5_slot;
  logic                            f5_allowed;
  logic                            f5_go;
  logic                            f5_read;
  logic                            f5_wait;
  logic                            f5_fault_complete;
  logic [ENTRY_WIDTH-1:0]          f5_entry;

  logic                            response_valid;
  logic                            response_hit;
  logic [ENTRY_WIDTH-1:0]          response_entry;
  logic                            response_fault;
  logic                            response_wait;

  logic                            replay_pending;
  logic                            replay_valid;
  logic [SLOT_WIDTH-1:0]           replay_slot;
  logic [ENTRY_WIDTH-1:0]          replay_entry;
  logic [RAY_MASK_WIDTH-1:0]       replay_mask;
  logic                            replay_go;
  logic                            replay_failed;

  logic                            install_valid;
  logic                            install_go;
  logic [FILL_INDEX_WIDTH-1:0]     install_fill_index;
  logic [LINE_WIDTH-1:0]           request_line;
  logic                            mark_valid;
  logic [ENTRY_WIDTH-1:0]          mark_entry;

  logic                            entry_pending;
  logic [ENTRY_WIDTH-1:0]          entry_index;
  logic [LINE_WIDTH-1:0]           entry_line;
  logic                            entry_sent;

  logic [SLOT_WIDTH-1:0]           tail_slot;
  logic                            slot_full;
  logic                            slot_empty;
  logic                            result_space;
  logic                            read_valid;
  logic [RECORD_WIDTH-1:0]         read_record;
  logic [RAY_ID_WIDTH-1:0]         read_ray_id;
  logic                            read_fault;
  logic                            read_visible;
  logic                            delivered;
  logic                            delivered_fault;

  // Scan chains are stitched after synthesis, so scan_in has no load in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // Reset and fill inputs
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      filled_valid_q <= 1'b0;
    end else begin
      filled_valid_q <= filled_valid;
    end
  end

  always_ff @(posedge clk) begin
    filled_tag_q <= filled_tag;
    filled_error_q <= filled_error;
    filled_index_q <= filled_index;
    filled_desc_q <= filled_desc;
  end

  // Tags 56 to 63 belong to descriptor fetches
  assign desc_fill = filled_valid_q & (filled_tag_q[FETCH_TAG_WIDTH-1:3] == DESC_FETCH_TAG_BASE[FETCH_TAG_WIDTH-1:3]);
  assign instance_fill = filled_valid_q & ~desc_fill;

  // Init and commit
  assign idle = input_idle & slot_empty & ~read_valid & ~result_valid;

  dfu_fe_control u_control (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .cfg_heap_base(cfg_heap_base),
    .cfg_load(cfg_load),
    .cfg_commit(cfg_commit),
    .idle(idle),
    .heap_base(heap_base),
    .accepting(accepting),
    .sweep_write(sweep_write),
    .sweep_address(sweep_address),
    .clear_request(clear_request),
    .drained(drained)
  );

  // Query input, skid queue and F1
  dfu_fe_query u_query (
    .clk(clk),
    .rst_n_port(rst_n),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_ready_next(query_ready_next),
    .accept(accept),
    .accepting(accepting),
    .f2_ready(f2_ready),
    .slot_full(slot_full),
    .tail_slot(tail_slot),
    .input_idle(input_idle),
    .f1_load(f1_load),
    .f1_valid(f1_valid),
    .f1_new(f1_new),
    .f1_query(f1_query),
    .f1_slot(f1_slot)
  );

  // Descriptor cache, F2 and F3
  dfu_fe_descriptor u_descriptor (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .f1_valid(f1_valid),
    .f1_heap(f1_query[HEAP_INDEX_LSB +: HEAP_INDEX_WIDTH]),
    .f1_instance(f1_query[INSTANCE_INDEX_LSB +: INSTANCE_INDEX_WIDTH]),
    .f1_mask(f1_query[RAY_MASK_LSB +: RAY_MASK_WIDTH]),
    .f1_slot(f1_slot),
    .f2_ready(f2_ready),
    .heap_base(heap_base),
    .sweep_write(sweep_write),
    .sweep_address(sweep_address),
    .desc_request(desc_request),
    .desc_line(desc_line),
    .desc_word(desc_word),
    .desc_sent(desc_sent),
    .desc_fill(desc_fill),
    .filled_error(filled_error_q),
    .filled_desc(filled_desc_q),
    .f4_ready(f4_ready),
    .f3_advance(f3_advance),
    .f3_instance(f3_instance),
    .f3_desc(f3_desc),
    .f3_mask(f3_mask),
    .f3_slot(f3_slot),
    .f3_fault(f3_fault)
  );

  // Address former, F4
  dfu_fe_address u_address (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .f3_advance(f3_advance),
    .f3_instance(f3_instance),
    .f3_desc(f3_desc),
    .f3_mask(f3_mask),
    .f3_slot(f3_slot),
    .f3_fault(f3_fault),
    .f4_ready(f4_ready),
    .buffer_ready(buffer_ready),
    .f4_push(f4_push),
    .f4_line(f4_line),
    .f4_fault(f4_fault),
    .f4_mask(f4_mask),
    .f4_slot(f4_slot)
  );

  // Elastic buffer, its head is F5
  dfu_fe_elastic #(
    .WIDTH(F5_WIDTH)
  ) u_elastic (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .push(f4_push),
    .push_data({f4_line, f4_fault, f4_mask, f4_slot}),
    .ready(buffer_ready),
    .pop(f5_go),
    .head_valid(f5_valid),
    .head_data(f5_data)
  );

  assign {f5_line, f5_fault, f5_mask, f5_slot} = f5_data;

  // Tracker, F5
  dfu_fe_tracker #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_tracker (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .f5_valid(f5_valid),
    .f5_line(f5_line),
    .f5_fault(f5_fault),
    .f5_allowed(f5_allowed),
    .f5_go(f5_go),
    .f5_read(f5_read),
    .f5_wait(f5_wait),
    .f5_fault_complete(f5_fault_complete),
    .f5_entry(f5_entry),
    .rsp_valid(response_valid),
    .rsp_hit(response_hit),
    .rsp_entry(response_entry),
    .rsp_fault(response_fault),
    .rsp_wait(response_wait),
    .replay_go(replay_go),
    .replay_entry(replay_entry),
    .replay_failed(replay_failed),
    .fill_valid(instance_fill),
    .fill_entry(filled_tag_q[ENTRY_WIDTH-1:0]),
    .fill_error(filled_error_q),
    .fill_index(filled_index_q),
    .install_go(install_go),
    .install_valid(install_valid),
    .install_fill_index(install_fill_index),
    .request_line(request_line),
    .mark_valid(mark_valid),
    .mark_entry(mark_entry),
    .fetch_grant(entry_sent),
    .fetch_pending_any(entry_pending),
    .fetch_entry(entry_index),
    .fetch_line(entry_line)
  );

  // Bank requests
  dfu_fe_scheduler u_scheduler (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .clear_request(clear_request),
    .install_valid(install_valid),
    .install_fill_index(install_fill_index),
    .request_line(request_line),
    .install_go(install_go),
    .replay_pending(replay_pending),
    .replay_valid(replay_valid),
    .replay_failed(replay_failed),
    .replay_mask(replay_mask),
    .replay_slot(replay_slot),
    .replay_go(replay_go),
    .f5_read(f5_read),
    .f5_line(f5_line),
    .f5_mask(f5_mask),
    .f5_slot(f5_slot),
    .f5_allowed(f5_allowed),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_bank(req_bank),
    .req_set(req_set),
    .req_tag(req_tag),
    .req_mask(req_mask),
    .req_slot(req_slot),
    .req_fill_index(req_fill_index)
  );

  // Line fetches
  dfu_fe_fetch #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_fetch (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .desc_request(desc_request),
    .desc_line(desc_line),
    .desc_word(desc_word),
    .desc_sent(desc_sent),
    .entry_pending(entry_pending),
    .entry_index(entry_index),
    .entry_line(entry_line),
    .entry_sent(entry_sent),
    .fetch_valid(fetch_valid),
    .fetch_line(fetch_line),
    .fetch_tag(fetch_tag),
    .fetch_ready(fetch_ready)
  );

  // Reorder buffer
  dfu_fe_reorder #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_reorder (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .f1_load(f1_load),
    .f1_new(f1_new),
    .f1_slot(f1_slot),
    .f1_ray_id(f1_query[RAY_ID_LSB +: RAY_ID_WIDTH]),
    .f1_mask(f1_query[RAY_MASK_LSB +: RAY_MASK_WIDTH]),
    .tail_slot(tail_slot),
    .slot_full(slot_full),
    .slot_empty(slot_empty),
    .f5_go(f5_go),
    .f5_slot(f5_slot),
    .f5_entry(f5_entry),
    .f5_wait(f5_wait),
    .f5_fault_complete(f5_fault_complete),
    .rsp_valid(rsp_valid),
    .rsp_hit(rsp_hit),
    .rsp_visible(rsp_visible),
    .rsp_slot(rsp_slot),
    .rsp_record(rsp_record),
    .response_valid(response_valid),
    .response_hit(response_hit),
    .response_entry(response_entry),
    .response_fault(response_fault),
    .response_wait(response_wait),
    .replay_pending(replay_pending),
    .replay_valid(replay_valid),
    .replay_slot(replay_slot),
    .replay_entry(replay_entry),
    .replay_mask(replay_mask),
    .replay_go(replay_go),
    .replay_failed(replay_failed),
    .mark_valid(mark_valid),
    .mark_entry(mark_entry),
    .result_space(result_space),
    .read_valid(read_valid),
    .read_record(read_record),
    .read_ray_id(read_ray_id),
    .read_fault(read_fault),
    .read_visible(read_visible)
  );

  // Result output
  dfu_fe_result u_result (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_record(read_record),
    .read_ray_id(read_ray_id),
    .read_fault(read_fault),
    .read_visible(read_visible),
    .result_space(result_space),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_ready(result_ready),
    .delivered(delivered),
    .delivered_fault(delivered_fault)
  );

  // Counter events
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      evt_query <= 1'b0;
      evt_result <= 1'b0;
      evt_hit <= 1'b0;
      evt_miss <= 1'b0;
      evt_desc_miss <= 1'b0;
      evt_fault <= 1'b0;
    end else begin
      evt_query <= accept;
      evt_result <= delivered;
      evt_hit <= response_valid & response_hit;
      evt_miss <= entry_sent;
      evt_desc_miss <= desc_sent;
      evt_fault <= delivered_fault;
    end
  end

  assign evt_drained = drained;

endmodule
