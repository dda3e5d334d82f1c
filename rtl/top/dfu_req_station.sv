// Request station (L1): one register between the front end and the banks
module dfu_req_station
  import dfu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  input  logic                       req_valid,
  input  logic [1:0]                 req_op,
  input  logic [1:0]                 req_bank,
  input  logic [BANK_SET_WIDTH-1:0]  req_set,
  input  logic [BANK_TAG_WIDTH-1:0]  req_tag,
  input  logic [RAY_MASK_WIDTH-1:0]  req_mask,
  input  logic [SLOT_WIDTH-1:0]      req_slot,

  output logic [BANK_COUNT-1:0]      bank_valid,
  output logic [1:0]                 bank_op,
  output logic [BANK_SET_WIDTH-1:0]  bank_set,
  output logic [BANK_TAG_WIDTH-1:0]  bank_tag,
  output logic [RAY_MASK_WIDTH-1:0]  bank_mask,
  output logic [SLOT_WIDTH-1:0]      bank_slot
);

  // CLEAR goes to every bank
  logic [BANK_COUNT-1:0] valid_next;

  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      valid_next[bank] = req_valid && (req_op == OP_CLEAR || req_bank == bank[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_op <= req_op;
    bank_set <= req_set;
    bank_tag <= req_tag;
    bank_mask <= req_mask;
    bank_slot <= req_slot;
  end

endmodule
