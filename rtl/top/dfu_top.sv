module dfu_top
  import dfu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       preset_n,

  // Query port
  input  logic                       query_valid,
  input  logic [QUERY_WIDTH-1:0]     query_data,
  output logic                       query_ready,

  // Result port
  output logic                       result_valid,
  output logic [RESULT_WIDTH-1:0]    result_data,
  input  logic                       result_ready,

  // L2 request link
  output logic                       l2_req_valid,
  output logic [L2_REQ_WIDTH-1:0]    l2_req_data,
  input  logic                       l2_req_credit,
  output logic                       l2_link_up,

  // L2 fill link
  input  logic                       l2_fill_valid,
  input  logic [FILL_BEAT_WIDTH-1:0] l2_fill_data,
  input  logic [FETCH_TAG_WIDTH-1:0] l2_fill_tag,
  input  logic                       l2_fill_last,
  input  logic                       l2_fill_error,
  output logic                       l2_fill_credit,

  // APB
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // Scan
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]     scan_out
);


  // Resets and link start
  logic                  fe_rst_n;
  logic [BANK_COUNT-1:0] bank_rst_n;
  logic                  core_reset_n;
  logic                  apb_reset_n;

  dfu_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .preset_n(preset_n),
    .fe_rst_n(fe_rst_n),
    .bank_rst_n(bank_rst_n),
    .core_reset_n(core_reset_n),
    .apb_reset_n(apb_reset_n),
    .link_up(l2_link_up)
  );

  // Front end
  logic                        query_ready_next;
  logic                        req_valid;
  logic [1:0]                  req_op;
  logic [1:0]                  req_bank;
  logic [BANK_SET_WIDTH-1:0]   req_set;
  logic [BANK_TAG_WIDTH-1:0]   req_tag;
  logic [RAY_MASK_WIDTH-1:0]   req_mask;
  logic [SLOT_WIDTH-1:0]       req_slot;
  logic [FILL_INDEX_WIDTH-1:0] req_fill_index;
  logic                        rsp_valid;
  logic                        rsp_hit;
  logic                        rsp_visible;
  logic [SLOT_WIDTH-1:0]       rsp_slot;
  logic [RECORD_WIDTH-1:0]     rsp_record;
  logic                        fetch_valid;
  logic [LINE_WIDTH-1:0]       fetch_line;
  logic [FETCH_TAG_WIDTH-1:0]  fetch_tag;
  logic                        fetch_ready;
  logic                        filled_valid;
  logic [FETCH_TAG_WIDTH-1:0]  filled_tag;
  logic                        filled_error;
  logic [FILL_INDEX_WIDTH-1:0] filled_index;
  logic [DESC_WIDTH-1:0]       filled_desc;
  logic [LINE_WIDTH-1:0]       cfg_heap_base;
  logic                        cfg_load;
  logic                        cfg_commit;
  logic                        evt_query;
  logic                        evt_result;
  logic                        evt_hit;
  logic                        evt_miss;
  logic                        evt_desc_miss;
  logic                        evt_fault;
  logic                        evt_drained;

  dfu_fe u_fe (
    .clk(clk),
    .rst_n(fe_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_ready_next(query_ready_next),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_ready(result_ready),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_bank(req_bank),
    .req_set(req_set),
    .req_tag(req_tag),
    .req_mask(req_mask),
    .req_slot(req_slot),
    .req_fill_index(req_fill_index),
    .rsp_valid(rsp_valid),
    .rsp_hit(rsp_hit),
    .rsp_visible(rsp_visible),
    .rsp_slot(rsp_slot),
    .rsp_record(rsp_record),
    .fetch_valid(fetch_valid),
    .fetch_line(fetch_line),
    .fetch_tag(fetch_tag),
    .fetch_ready(fetch_ready),
    .filled_valid(filled_valid),
    .filled_tag(filled_tag),
    .filled_error(filled_error),
    .filled_index(filled_index),
    .filled_desc(filled_desc),
    .cfg_heap_base(cfg_heap_base),
    .cfg_load(cfg_load),
    .cfg_commit(cfg_commit),
    .evt_query(evt_query),
    .evt_result(evt_result),
    .evt_hit(evt_hit),
    .evt_miss(evt_miss),
    .evt_desc_miss(evt_desc_miss),
    .evt_fault(evt_fault),
    .evt_drained(evt_drained)
  );

  // Query ready register, in the north strip on its own clock branch
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      query_ready <= 1'b0;
    end else begin
      query_ready <= query_ready_next;
    end
  end

  // Request station (L1)
  logic [BANK_COUNT-1:0]     bank_req_valid;
  logic [1:0]                bank_req_op;
  logic [BANK_SET_WIDTH-1:0] bank_req_set;
  logic [BANK_TAG_WIDTH-1:0] bank_req_tag;
  logic [RAY_MASK_WIDTH-1:0] bank_req_mask;
  logic [SLOT_WIDTH-1:0]     bank_req_slot;

  dfu_req_station u_req_station (
    .clk(clk),
    .reset_n(core_reset_n),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_bank(req_bank),
    .req_set(req_set),
    .req_tag(req_tag),
    .req_mask(req_mask),
    .req_slot(req_slot),
    .bank_valid(bank_req_valid),
    .bank_op(bank_req_op),
    .bank_set(bank_req_set),
    .bank_tag(bank_req_tag),
    .bank_mask(bank_req_mask),
    .bank_slot(bank_req_slot)
  );

  // Banks
  logic [RECORD_WIDTH-1:0]                   fill_data;
  logic [BANK_COUNT-1:0]                     bank_rsp_valid;
  logic [BANK_COUNT-1:0]                     bank_rsp_hit;
  logic [BANK_COUNT-1:0]                     bank_rsp_visible;
  logic [BANK_COUNT-1:0][SLOT_WIDTH-1:0]     bank_rsp_slot;
  logic [BANK_COUNT-1:0][RECORD_WIDTH-1:0]   bank_rsp_record;

  dfu_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out(scan_out[2]),
    .req_valid(bank_req_valid[0]),
    .req_op(bank_req_op),
    .req_set(bank_req_set),
    .req_tag(bank_req_tag),
    .req_mask(bank_req_mask),
    .req_slot(bank_req_slot),
    .fill_data(fill_data),
    .rsp_valid(bank_rsp_valid[0]),
    .rsp_hit(bank_rsp_hit[0]),
    .rsp_visible(bank_rsp_visible[0]),
    .rsp_slot(bank_rsp_slot[0]),
    .rsp_record(bank_rsp_record[0])
  );

  dfu_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .scan_out(scan_out[3]),
    .req_valid(bank_req_valid[1]),
    .req_op(bank_req_op),
    .req_set(bank_req_set),
    .req_tag(bank_req_tag),
    .req_mask(bank_req_mask),
    .req_slot(bank_req_slot),
    .fill_data(fill_data),
    .rsp_valid(bank_rsp_valid[1]),
    .rsp_hit(bank_rsp_hit[1]),
    .rsp_visible(bank_rsp_visible[1]),
    .rsp_slot(bank_rsp_slot[1]),
    .rsp_record(bank_rsp_record[1])
  );

  dfu_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[4]),
    .scan_out(scan_out[4]),
    .req_valid(bank_req_valid[2]),
    .req_op(bank_req_op),
    .req_set(bank_req_set),
    .req_tag(bank_req_tag),
    .req_mask(bank_req_mask),
    .req_slot(bank_req_slot),
    .fill_data(fill_data),
    .rsp_valid(bank_rsp_valid[2]),
    .rsp_hit(bank_rsp_hit[2]),
    .rsp_visible(bank_rsp_visible[2]),
    .rsp_slot(bank_rsp_slot[2]),
    .rsp_record(bank_rsp_record[2])
  );

  dfu_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[5]),
    .scan_out(scan_out[5]),
    .req_valid(bank_req_valid[3]),
    .req_op(bank_req_op),
    .req_set(bank_req_set),
    .req_tag(bank_req_tag),
    .req_mask(bank_req_mask),
    .req_slot(bank_req_slot),
    .fill_data(fill_data),
    .rsp_valid(bank_rsp_valid[3]),
    .rsp_hit(bank_rsp_hit[3]),
    .rsp_visible(bank_rsp_visible[3]),
    .rsp_slot(bank_rsp_slot[3]),
    .rsp_record(bank_rsp_record[3])
  );

  // Response station (L6)
  dfu_rsp_station u_rsp_station (
    .clk(clk),
    .reset_n(core_reset_n),
    .bank_valid(bank_rsp_valid),
    .bank_hit(bank_rsp_hit),
    .bank_visible(bank_rsp_visible),
    .bank_slot(bank_rsp_slot),
    .bank_record(bank_rsp_record),
    .rsp_valid(rsp_valid),
    .rsp_hit(rsp_hit),
    .rsp_visible(rsp_visible),
    .rsp_slot(rsp_slot),
    .rsp_record(rsp_record)
  );

  // L2 link
  dfu_l2_req_queue u_l2_req_queue (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .link_up(l2_link_up),
    .fetch_valid(fetch_valid),
    .fetch_line(fetch_line),
    .fetch_tag(fetch_tag),
    .fetch_ready(fetch_ready),
    .l2_req_valid(l2_req_valid),
    .l2_req_data(l2_req_data),
    .l2_req_credit(l2_req_credit)
  );

  logic fill_error_flag;

  dfu_fill_buffer u_fill_buffer (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .link_up(l2_link_up),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_data(l2_fill_data),
    .l2_fill_tag(l2_fill_tag),
    .l2_fill_last(l2_fill_last),
    .l2_fill_error(l2_fill_error),
    .l2_fill_credit(l2_fill_credit),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_fill_index(req_fill_index),
    .fill_data(fill_data),
    .filled_valid(filled_valid),
    .filled_tag(filled_tag),
    .filled_error(filled_error),
    .filled_index(filled_index),
    .filled_desc(filled_desc),
    .fill_error_flag(fill_error_flag)
  );

  // Configuration and counters
  logic                           load_req;
  logic                           load_ack;
  logic [LINE_WIDTH-1:0]          heap_snapshot;
  logic                           commit_req;
  logic                           commit_ack;
  logic                           counter_req;
  logic                           counter_ack;
  logic [COUNTER_COUNT-1:0][31:0] counter_snapshot;

  dfu_cfg_core u_cfg_core (
    .clk(clk),
    .reset_n(core_reset_n),
    .evt_drained(evt_drained),
    .load_req(load_req),
    .load_ack(load_ack),
    .heap_snapshot(heap_snapshot),
    .commit_req(commit_req),
    .commit_ack(commit_ack),
    .cfg_heap_base(cfg_heap_base),
    .cfg_load(cfg_load),
    .cfg_commit(cfg_commit)
  );

  dfu_counters u_counters (
    .clk(clk),
    .reset_n(core_reset_n),
    .evt_query(evt_query),
    .evt_result(evt_result),
    .evt_hit(evt_hit),
    .evt_miss(evt_miss),
    .evt_desc_miss(evt_desc_miss),
    .evt_fault(evt_fault),
    .snapshot_req(counter_req),
    .snapshot_ack(counter_ack),
    .snapshot(counter_snapshot)
  );

  dfu_apb_regs u_apb_regs (
    .pclk(pclk),
    .reset_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .load_req(load_req),
    .load_ack(load_ack),
    .heap_snapshot(heap_snapshot),
    .commit_req(commit_req),
    .commit_ack(commit_ack),
    .counter_req(counter_req),
    .counter_ack(counter_ack),
    .counter_snapshot(counter_snapshot),
    .core_ready(query_ready),
    .core_link_up(l2_link_up),
    .core_fill_error(fill_error_flag)
  );

  // The top's own chains are stitched by the flow
  assign scan_out[7:6] = 2'b00;

endmodule
