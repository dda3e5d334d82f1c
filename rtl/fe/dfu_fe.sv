module dfu_fe
  import dfu_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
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

endmodule
