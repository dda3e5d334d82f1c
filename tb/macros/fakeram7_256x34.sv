// Behavioural model of the kit macro fakeram7_256x34: a write replaces the word, a read
// returns the word one clock later, and the output holds while ce_in is low or a write is done.
// +sram_random fills the array with random words at time zero, as after power-up.
module fakeram7_256x34 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [33:0]  wd_in,
  output logic [33:0]  rd_out
);

  logic [33:0] mem [0:255];

  initial begin
    if ($test$plusargs("sram_random")) begin
      for (int i = 0; i < 256; i++) begin
        for (int b = 0; b < 34; b++) begin
          mem[i][b] = 1'($urandom);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
