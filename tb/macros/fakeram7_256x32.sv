// Behavioural model of the kit macro fakeram7_256x32: a write replaces the word, a read
// returns the word one clock later, and the output holds while ce_in is low or a write is done.
// +sram_random fills the array with random words at time zero, as after power-up.
// +sram_poison=TAG fills every word with a valid descriptor tag word of TAG[23:0] and good parity.
// +desc_tag_broken=ADDR models a broken cell: every write of a valid word to ADDR stores bit
// +desc_tag_broken_bit=B (default 0) inverted.
module fakeram7_256x32 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [31:0]  wd_in,
  output logic [31:0]  rd_out
);

  logic [31:0] mem [0:255];
  logic [31:0] poison_tag;
  logic [31:0] broken_address;
  bit          broken;
  int          broken_bit;

  initial begin
    if ($test$plusargs("sram_random")) begin
      for (int i = 0; i < 256; i++) begin
        for (int b = 0; b < 32; b++) begin
          mem[i][b] = 1'($urandom);
        end
      end
    end
    if ($value$plusargs("sram_poison=%h", poison_tag)) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] = {6'b0, ^{1'b1, poison_tag[23:0]}, 1'b1, poison_tag[23:0]};
      end
    end
    broken = $value$plusargs("desc_tag_broken=%h", broken_address);
    broken_bit = 0;
    void'($value$plusargs("desc_tag_broken_bit=%d", broken_bit));
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      if (broken && wd_in[24] && addr_in == broken_address[7:0]) begin
        mem[addr_in] <= wd_in ^ (32'b1 << broken_bit);
      end else begin
        mem[addr_in] <= wd_in;
      end
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
