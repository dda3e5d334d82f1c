// Response station (L6): OR of the four banks' responses into one register
module dfu_rsp_station
  import dfu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset_n,

  input  logic [BANK_COUNT-1:0]                    bank_valid,
  input  logic [BANK_COUNT-1:0]                    bank_hit,
  input  logic [BANK_COUNT-1:0]                    bank_visible,
  input  logic [BANK_COUNT-1:0][SLOT_WIDTH-1:0]    bank_slot,
  input  logic [BANK_COUNT-1:0][RECORD_WIDTH-1:0]  bank_record,

  output logic                                     rsp_valid,
  output logic                                     rsp_hit,
  output logic                                     rsp_visible,
  output logic [SLOT_WIDTH-1:0]                    rsp_slot,
  output logic [RECORD_WIDTH-1:0]                  rsp_record
);

  // Banks drive zero when idle or on a MISS, so no select is needed
  logic [SLOT_WIDTH-1:0]   slot_any;
  logic [RECORD_WIDTH-1:0] record_any;

  always_comb begin
    slot_any = '0;
    record_any = '0;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      slot_any = slot_any | bank_slot[bank];
      record_any = record_any | bank_record[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= |bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_hit <= |bank_hit;
    rsp_visible <= |bank_visible;
    rsp_slot <= slot_any;
    rsp_record <= record_any;
  end

endmodule
