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
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

endmodule
