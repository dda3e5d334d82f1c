// Behavioural model of the kit macro fakeram7_256x34: a write replaces the word, a read
// returns the word one clock later, and the output holds while ce_in is low or a write is done.
// +sram_random fills the array with random words at time zero, as after power-up.
// Fault hooks for the bank tag words: +sram_poison=TAG fills every word with a valid entry
// of that tag and good parity, and +tag_flip_writes=MASK with +tag_flip_bit=B stores bit B
// inverted on the n-th write of a valid word after the clear sweep whenever bit n-1 of MASK
// is set.
module fakeram7_256x34 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [33:0]  wd_in,
  output logic [33:0]  rd_out
);

  logic [33:0] mem [0:255];
  logic [31:0] poison_tag;
  logic [63:0] flip_writes;
  int          flip_bit;
  int          valid_writes;

  initial begin
    if ($test$plusargs("sram_random")) begin
      for (int i = 0; i < 256; i++) begin
        for (int b = 0; b < 34; b++) begin
          mem[i][b] = 1'($urandom);
        end
      end
    end
    if ($value$plusargs("sram_poison=%h", poison_tag)) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] = {^{1'b1, poison_tag}, 1'b1, poison_tag};
      end
    end
    flip_writes = '0;
    flip_bit = 33;
    valid_writes = 0;
    void'($value$plusargs("tag_flip_writes=%h", flip_writes));
    void'($value$plusargs("tag_flip_bit=%d", flip_bit));
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      if (wd_in[32] && valid_writes < 64 && flip_writes[valid_writes]) begin
        mem[addr_in] <= wd_in ^ (34'b1 << flip_bit);
      end else begin
        mem[addr_in] <= wd_in;
      end
      // The count starts again at the clear sweep's last word, so that writes
      // from a random power-up state, made before reset reaches the bank, are
      // not counted as installs.
      if (addr_in == 8'hff && wd_in == '0) begin
        valid_writes <= 0;
      end else if (wd_in[32]) begin
        valid_writes <= valid_writes + 1;
      end
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
