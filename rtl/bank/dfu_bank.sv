// One direct-mapped bank of 256 instance records, each held in four 128-bit data
// SRAMs beside a 34-bit tag SRAM. Every request spends the same four cycles here:
// input register, SRAM access, data register, then compare and mask test into the
// response register. Only a READ answers, and a response register that is not
// carrying a HIT holds zero so that the top can OR the banks together.
module dfu_bank
  import dfu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  localparam int DATA_RAMS = 4;
  localparam int DATA_RAM_WIDTH = RECORD_WIDTH / DATA_RAMS;

  // Boundary reset register
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Input register (L2)
  logic                      input_read;
  logic                      input_install;
  logic                      input_clear;
  logic [BANK_SET_WIDTH-1:0] input_set;
  logic [BANK_TAG_WIDTH-1:0] input_tag;
  logic [RAY_MASK_WIDTH-1:0] input_mask;
  logic [SLOT_WIDTH-1:0]     input_slot;
  logic [RECORD_WIDTH-1:0]   input_record;
  logic                      install_next;
  logic                      fill_clk;

  assign install_next = req_valid && req_op == OP_INSTALL;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      input_read <= 1'b0;
      input_install <= 1'b0;
      input_clear <= 1'b0;
    end else begin
      input_read <= req_valid && req_op == OP_READ;
      input_install <= install_next;
      input_clear <= req_valid && req_op == OP_CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    input_set <= req_set;
    input_tag <= req_tag;
    input_mask <= req_mask;
    input_slot <= req_slot;
  end

  dfu_clock_gate u_fill_gate (
    .clk(clk),
    .enable(install_next),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    input_record <= fill_data;
  end

  // Clear sweep
  logic                      sweep_busy;
  logic [BANK_SET_WIDTH-1:0] sweep_address;
  logic                      sweeping;

  assign sweeping = input_clear || sweep_busy;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      sweep_busy <= 1'b0;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_busy <= sweep_address != '1;
      sweep_address <= sweep_address + 1'b1;
    end
  end

  // Tag and data SRAMs (L3)
  logic                           tag_enable;
  logic                           tag_write;
  logic [BANK_SET_WIDTH-1:0]      tag_address;
  logic [BANK_TAG_WORD_WIDTH-1:0] tag_write_word;
  logic [BANK_TAG_WORD_WIDTH-1:0] tag_read_word;
  logic [RECORD_WIDTH-1:0]        ram_read_record;

  assign tag_write = input_install || sweeping;
  assign tag_enable = input_read || tag_write;
  assign tag_address = sweeping ? sweep_address : input_set;
  assign tag_write_word = {BANK_TAG_WORD_WIDTH{input_install}} & {~^input_tag, 1'b1, input_tag};

  dfu_sram_sp #(
    .WIDTH(BANK_TAG_WORD_WIDTH)
  ) u_tag_ram (
    .clk(clk),
    .enable(tag_enable),
    .write_enable(tag_write),
    .address(tag_address),
    .write_data(tag_write_word),
    .read_data(tag_read_word)
  );

  for (genvar ram = 0; ram < DATA_RAMS; ram++) begin : g_data_ram
    dfu_sram_sp #(
      .WIDTH(DATA_RAM_WIDTH)
    ) u_data_ram (
      .clk(clk),
      .enable(input_read || input_install),
      .write_enable(input_install),
      .address(input_set),
      .write_data(input_record[ram*DATA_RAM_WIDTH +: DATA_RAM_WIDTH]),
      .read_data(ram_read_record[ram*DATA_RAM_WIDTH +: DATA_RAM_WIDTH])
    );
  end

  // Lookup fields beside the access
  logic                      access_read;
  logic [BANK_TAG_WIDTH-1:0] access_tag;
  logic [RAY_MASK_WIDTH-1:0] access_mask;
  logic [SLOT_WIDTH-1:0]     access_slot;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      access_read <= 1'b0;
    end else begin
      access_read <= input_read;
    end
  end

  always_ff @(posedge clk) begin
    access_tag <= input_tag;
    access_mask <= input_mask;
    access_slot <= input_slot;
  end

  // Data register (L4)
  logic                           data_read;
  logic [BANK_TAG_WIDTH-1:0]      data_tag;
  logic [RAY_MASK_WIDTH-1:0]      data_mask;
  logic [SLOT_WIDTH-1:0]          data_slot;
  logic [BANK_TAG_WORD_WIDTH-1:0] data_tag_word;
  logic [RECORD_WIDTH-1:0]        data_record;
  logic                           data_clk;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      data_read <= 1'b0;
    end else begin
      data_read <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    data_tag <= access_tag;
    data_mask <= access_mask;
    data_slot <= access_slot;
  end

  dfu_clock_gate u_data_gate (
    .clk(clk),
    .enable(access_read),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_tag_word <= tag_read_word;
    data_record <= ram_read_record;
  end

  // Compare and mask test
  logic stored_valid;
  logic parity_good;
  logic tag_equal;
  logic hit;
  logic visible;

  assign stored_valid = data_tag_word[BANK_TAG_WIDTH];
  assign parity_good = ~^data_tag_word;
  assign tag_equal = data_tag_word[BANK_TAG_WIDTH-1:0] == data_tag;
  assign hit = data_read && stored_valid && parity_good && tag_equal;
  assign visible = |(data_record[RECORD_MASK_LSB +: RAY_MASK_WIDTH] & data_mask);

  // Response register (L5)
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_visible <= 1'b0;
      rsp_slot <= '0;
    end else begin
      rsp_valid <= data_read;
      rsp_hit <= hit;
      rsp_visible <= hit && visible;
      rsp_slot <= data_read ? data_slot : '0;
    end
  end

  // The record register clocks for every lookup, to clear the previous HIT and
  // during reset, so it holds zero whenever rsp_hit is low. The gate enable leaves
  // out the compare because the gate wants its enable early in the cycle.
  logic record_load;
  logic record_clk;

  assign record_load = data_read || rsp_hit || !reset_n_q;

  dfu_clock_gate u_record_gate (
    .clk(clk),
    .enable(record_load),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    rsp_record <= {RECORD_WIDTH{hit && reset_n_q}} & data_record;
  end

  assign scan_out = 1'b0;

endmodule
