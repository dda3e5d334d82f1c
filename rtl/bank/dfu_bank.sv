module dfu_bank
  import dfu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      scan_in,
  output logic                      scan_out,

  // Requests from the top's request station
  input  logic                      req_valid,
  input  logic [1:0]                req_op,
  input  logic [BANK_SET_WIDTH-1:0] req_set,
  input  logic [BANK_TAG_WIDTH-1:0] req_tag,
  input  logic [RAY_MASK_WIDTH-1:0] req_mask,
  input  logic [SLOT_WIDTH-1:0]     req_slot,

  // Record for INSTALL, from the top's fill buffer
  input  logic [RECORD_WIDTH-1:0]   fill_data,

  // Responses toward the front end
  output logic                      rsp_valid,
  output logic                      rsp_hit,
  output logic                      rsp_visible,
  output logic [SLOT_WIDTH-1:0]     rsp_slot,
  output logic [RECORD_WIDTH-1:0]   rsp_record
);

endmodule
