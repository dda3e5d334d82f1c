// Mutant 104, the tag SRAM's chip enable held high
module dfu_tag_enable_proof
  import dfu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            f1_valid,
  input  logic [HEAP_INDEX_WIDTH-1:0]     f1_heap,
  input  logic [INSTANCE_INDEX_WIDTH-1:0] f1_instance,
  input  logic [RAY_MASK_WIDTH-1:0]       f1_mask,
  input  logic [SLOT_WIDTH-1:0]           f1_slot,
  input  logic [LINE_WIDTH-1:0]           heap_base,
  input  logic                            sweep_write,
  input  logic [DESC_INDEX_WIDTH-1:0]     sweep_address,
  input  logic                            desc_sent,
  input  logic                            desc_fill,
  input  logic                            filled_error,
  input  logic [DESC_WIDTH-1:0]           filled_desc,
  input  logic                            f4_ready
);

  localparam int OUTPUT_WIDTH = 1 + 1 + LINE_WIDTH + 3 + 1 + INSTANCE_INDEX_WIDTH + DESC_WIDTH + RAY_MASK_WIDTH
                                + SLOT_WIDTH + 1;

  logic [OUTPUT_WIDTH-1:0]        outputs_reference;
  logic [OUTPUT_WIDTH-1:0]        outputs_mutant;

  // One set of SRAM contents for both copies, read by the SRAM models below
  logic [DESC_TAG_WORD_WIDTH-1:0] tag_memory [0:255];
  logic [DESC_WIDTH-1:0]          data_memory [0:255];

  // Copies
  dfu_fe_descriptor u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .f1_valid(f1_valid),
    .f1_heap(f1_heap),
    .f1_instance(f1_instance),
    .f1_mask(f1_mask),
    .f1_slot(f1_slot),
    .f2_ready(outputs_reference[0]),
    .heap_base(heap_base),
    .sweep_write(sweep_write),
    .sweep_address(sweep_address),
    .desc_request(outputs_reference[1]),
    .desc_line(outputs_reference[2 +: LINE_WIDTH]),
    .desc_word(outputs_reference[2 + LINE_WIDTH +: 3]),
    .desc_sent(desc_sent),
    .desc_fill(desc_fill),
    .filled_error(filled_error),
    .filled_desc(filled_desc),
    .f4_ready(f4_ready),
    .f3_advance(outputs_reference[5 + LINE_WIDTH]),
    .f3_instance(outputs_reference[6 + LINE_WIDTH +: INSTANCE_INDEX_WIDTH]),
    .f3_desc(outputs_reference[6 + LINE_WIDTH + INSTANCE_INDEX_WIDTH +: DESC_WIDTH]),
    .f3_mask(outputs_reference[6 + LINE_WIDTH + INSTANCE_INDEX_WIDTH + DESC_WIDTH +: RAY_MASK_WIDTH]),
    .f3_slot(outputs_reference[OUTPUT_WIDTH - 1 - SLOT_WIDTH +: SLOT_WIDTH]),
    .f3_fault(outputs_reference[OUTPUT_WIDTH - 1])
  );

  dfu_fe_descriptor_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .f1_valid(f1_valid),
    .f1_heap(f1_heap),
    .f1_instance(f1_instance),
    .f1_mask(f1_mask),
    .f1_slot(f1_slot),
    .f2_ready(outputs_mutant[0]),
    .heap_base(heap_base),
    .sweep_write(sweep_write),
    .sweep_address(sweep_address),
    .desc_request(outputs_mutant[1]),
    .desc_line(outputs_mutant[2 +: LINE_WIDTH]),
    .desc_word(outputs_mutant[2 + LINE_WIDTH +: 3]),
    .desc_sent(desc_sent),
    .desc_fill(desc_fill),
    .filled_error(filled_error),
    .filled_desc(filled_desc),
    .f4_ready(f4_ready),
    .f3_advance(outputs_mutant[5 + LINE_WIDTH]),
    .f3_instance(outputs_mutant[6 + LINE_WIDTH +: INSTANCE_INDEX_WIDTH]),
    .f3_desc(outputs_mutant[6 + LINE_WIDTH + INSTANCE_INDEX_WIDTH +: DESC_WIDTH]),
    .f3_mask(outputs_mutant[6 + LINE_WIDTH + INSTANCE_INDEX_WIDTH + DESC_WIDTH +: RAY_MASK_WIDTH]),
    .f3_slot(outputs_mutant[OUTPUT_WIDTH - 1 - SLOT_WIDTH +: SLOT_WIDTH]),
    .f3_fault(outputs_mutant[OUTPUT_WIDTH - 1])
  );

  // SRAM writes
  // The reference copy writes the shared contents. That models both copies exactly as
  // long as their writes agree, which is asserted below.
  always_ff @(posedge clk) begin
    if (u_reference.u_tag_sram.enable && u_reference.u_tag_sram.write_enable) begin
      tag_memory[u_reference.u_tag_sram.address] <= u_reference.u_tag_sram.write_data;
    end
    if (u_reference.u_data_sram.enable && u_reference.u_data_sram.write_enable) begin
      data_memory[u_reference.u_data_sram.address] <= u_reference.u_data_sram.write_data;
    end
  end

  logic tag_write_reference;
  logic tag_write_mutant;
  logic data_write_reference;
  logic data_write_mutant;

  assign tag_write_reference = u_reference.u_tag_sram.enable & u_reference.u_tag_sram.write_enable;
  assign tag_write_mutant = u_mutant.u_tag_sram.enable & u_mutant.u_tag_sram.write_enable;
  assign data_write_reference = u_reference.u_data_sram.enable & u_reference.u_data_sram.write_enable;
  assign data_write_mutant = u_mutant.u_data_sram.enable & u_mutant.u_data_sram.write_enable;

  // Rules of the unit
  // The INIT sweep runs only while F1, F2 and F3 hold no query: after a reset, and after
  // a commit has drained the unit, with query_ready low until it ends.
  always_comb begin
    assume (!sweep_write || (!f1_valid && !u_reference.f2_valid && !u_reference.f3_valid));
  end

  // Outputs
  always_comb begin
    assert (outputs_mutant == outputs_reference);
  end

  // Writes
  always_comb begin
    assert (tag_write_mutant == tag_write_reference);
    assert (data_write_mutant == data_write_reference);
    if (tag_write_reference) begin
      assert (u_mutant.u_tag_sram.address == u_reference.u_tag_sram.address);
      assert (u_mutant.u_tag_sram.write_data == u_reference.u_tag_sram.write_data);
    end
    if (data_write_reference) begin
      assert (u_mutant.u_data_sram.address == u_reference.u_data_sram.address);
      assert (u_mutant.u_data_sram.write_data == u_reference.u_data_sram.write_data);
    end
  end

  // Induction invariants
  // Every register of the two copies agrees, and so does the data SRAM's output. The tag
  // SRAM's output may differ, but never in a cycle in which F3 loads it.
  always_comb begin
    assert (u_mutant.phase == u_reference.phase);
    assert (u_mutant.f2_valid == u_reference.f2_valid);
    assert (u_mutant.f2_heap == u_reference.f2_heap);
    assert (u_mutant.f2_instance == u_reference.f2_instance);
    assert (u_mutant.f2_mask == u_reference.f2_mask);
    assert (u_mutant.f2_slot == u_reference.f2_slot);
    assert (u_mutant.f3_valid == u_reference.f3_valid);
    assert (u_mutant.f3_refilled == u_reference.f3_refilled);
    assert (u_mutant.f3_heap == u_reference.f3_heap);
    assert (u_mutant.f3_tag_parity == u_reference.f3_tag_parity);
    assert (u_mutant.f3_tag_valid == u_reference.f3_tag_valid);
    assert (u_mutant.f3_tag == u_reference.f3_tag);
    assert (u_mutant.data_read_word == u_reference.data_read_word);
    if (u_reference.f3_data_load) begin
      assert (u_mutant.tag_read_word == u_reference.tag_read_word);
    end
  end

  // A miss phase other than COMPARE (code 0) always has a query in F3
  always_comb begin
    assert (u_reference.f3_valid || u_reference.phase == 3'd0);
  end

endmodule

// Kit cells

// The single-clock model replaces the gate by enables on its flip-flops
(* blackbox *)
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

// The SRAMs of both copies read the shared contents. A read returns the word one clock
// later, and the output holds while ce_in is low or a write is done, as in the bench.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= dfu_tag_enable_proof.tag_memory[addr_in];
    end
  end

endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= dfu_tag_enable_proof.data_memory[addr_in];
    end
  end

endmodule
