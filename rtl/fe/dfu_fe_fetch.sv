// Line fetch arbiter: the descriptor fetch first, then pending instance fetches
module dfu_fe_fetch
  import dfu_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32,
  localparam int ENTRY_WIDTH = $clog2(TRACKER_ENTRIES)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       desc_request,
  input  logic [LINE_WIDTH-1:0]      desc_line,
  input  logic [2:0]                 desc_word,
  output logic                       desc_sent,

  input  logic                       entry_pending,
  input  logic [ENTRY_WIDTH-1:0]     entry_index,
  input  logic [LINE_WIDTH-1:0]      entry_line,
  output logic                       entry_sent,

  output logic                       fetch_valid,
  output logic [LINE_WIDTH-1:0]      fetch_line,
  output logic [FETCH_TAG_WIDTH-1:0] fetch_tag,
  input  logic                       fetch_ready
);

  logic ready_q;
  logic send_slot;
  logic fetch_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= fetch_ready;
    end
  end

  // fetch_ready promises two free queue entries, but it is seen here two registers late.
  // Sending at most every other cycle keeps the fetches it has not yet counted within two.
  assign send_slot = ready_q & ~fetch_valid;
  assign desc_sent = send_slot & desc_request;
  assign entry_sent = send_slot & ~desc_request & entry_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= desc_sent | entry_sent;
    end
  end

  dfu_clock_gate u_fetch_gate (
    .clk(clk),
    .enable(desc_sent | entry_sent),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (desc_request) begin
      fetch_line <= desc_line;
      fetch_tag <= DESC_FETCH_TAG_BASE | FETCH_TAG_WIDTH'(desc_word);
    end else begin
      fetch_line <= entry_line;
      fetch_tag <= FETCH_TAG_WIDTH'(entry_index);
    end
  end

endmodule
