// Descriptor cache, stages F2 and F3. F1's heap index addresses the tag and data SRAMs, F2
// waits for the read data, and F3 registers it and compares the tag. A miss blocks F3: we
// fetch the descriptor line, write the returned word, then re-read for F3 and for F2 in
// that order, because F2's earlier read saw the SRAMs before the write. An error fill
// writes nothing and sends the held query on with the fault flag.
module dfu_fe_descriptor
  import dfu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            f1_valid,
  input  logic [HEAP_INDEX_WIDTH-1:0]     f1_heap,
  input  logic [INSTANCE_INDEX_WIDTH-1:0] f1_instance,
  input  logic [RAY_MASK_WIDTH-1:0]       f1_mask,
  input  logic [SLOT_WIDTH-1:0]           f1_slot,
  output logic                            f2_ready,

  input  logic [LINE_WIDTH-1:0]           heap_base,
  input  logic                            sweep_write,
  input  logic [DESC_INDEX_WIDTH-1:0]     sweep_address,

  output logic                            desc_request,
  output logic [LINE_WIDTH-1:0]           desc_line,
  output logic [2:0]                      desc_word,
  input  logic                            desc_sent,

  input  logic                            desc_fill,
  input  logic                            filled_error,
  input  logic [DESC_WIDTH-1:0]           filled_desc,

  input  logic                            f4_ready,
  output logic                            f3_advance,
  output logic [INSTANCE_INDEX_WIDTH-1:0] f3_instance,
  output logic [DESC_WIDTH-1:0]           f3_desc,
  output logic [RAY_MASK_WIDTH-1:0]       f3_mask,
  output logic [SLOT_WIDTH-1:0]           f3_slot,
  output logic                            f3_fault
);

  typedef enum logic [2:0] {
    COMPARE,
    FETCH,
    WAIT_FILL,
    REREAD,
    CAPTURE
  } miss_phase_t;

  miss_phase_t                       phase;
  miss_phase_t                       phase_next;

  logic                              f2_valid;
  logic [HEAP_INDEX_WIDTH-1:0]       f2_heap;
  logic [INSTANCE_INDEX_WIDTH-1:0]   f2_instance;
  logic [RAY_MASK_WIDTH-1:0]         f2_mask;
  logic [SLOT_WIDTH-1:0]             f2_slot;

  logic                              f3_valid;
  logic                              f3_refilled;
  logic [HEAP_INDEX_WIDTH-1:0]       f3_heap;
  logic [LINE_WIDTH-1:0]             f3_desc_line;
  logic                              f3_tag_parity;
  logic                              f3_tag_valid;
  logic [DESC_TAG_WIDTH-1:0]         f3_tag;

  logic [DESC_TAG_WIDTH-1:0]         f3_heap_tag;
  logic [DESC_INDEX_WIDTH-1:0]       f3_heap_index;
  logic                              tag_hit;
  logic                              f3_free;
  logic                              f2_advance;
  logic                              f2_stalled;
  logic                              f1_read;
  logic                              fill_write;
  logic                              sram_busy;
  logic                              sram_read;
  logic [DESC_INDEX_WIDTH-1:0]       sram_address;
  logic [DESC_TAG_WORD_WIDTH-1:0]    tag_write_word;
  logic [DESC_TAG_WORD_WIDTH-1:0]    tag_read_word;
  logic [DESC_WIDTH-1:0]             data_read_word;
  logic                              f3_data_load;
  logic                              f2_clk;
  logic                              f3_clk;
  logic                              f3_data_clk;

  assign f3_heap_tag = f3_heap[HEAP_INDEX_WIDTH-1:DESC_INDEX_WIDTH];
  assign f3_heap_index = f3_heap[DESC_INDEX_WIDTH-1:0];

  // Tag compare
  assign tag_hit = f3_tag_valid & ~(^{f3_tag_parity, f3_tag_valid, f3_tag}) & (f3_tag == f3_heap_tag);

  // Stage flow
  assign f3_advance = f3_valid & (phase == COMPARE) & (tag_hit | f3_fault) & f4_ready;
  assign f3_free = ~f3_valid | f3_advance;
  assign f2_advance = f2_valid & f3_free;
  assign f2_stalled = f2_valid & ~f3_free;

  assign fill_write = (phase == WAIT_FILL) & desc_fill & ~filled_error;
  assign sram_busy = fill_write | (phase == REREAD);
  assign f2_ready = (~f2_valid | f3_free) & ~sram_busy;
  assign f1_read = f1_valid & f2_ready;

  // SRAM port. A stalled F2 re-reads its own index every cycle, so the data is current
  // whenever F3 frees up.
  always_comb begin
    if (sweep_write) begin
      sram_address = sweep_address;
    end else if (sram_busy) begin
      sram_address = f3_heap_index;
    end else if (f2_stalled) begin
      sram_address = f2_heap[DESC_INDEX_WIDTH-1:0];
    end else begin
      sram_address = f1_heap[DESC_INDEX_WIDTH-1:0];
    end
  end

  assign sram_read = (phase == REREAD) | f2_stalled | f1_read;

  always_comb begin
    tag_write_word = '0;
    if (!sweep_write) begin
      tag_write_word[DESC_TAG_WIDTH+1] = ~(^f3_heap_tag);
      tag_write_word[DESC_TAG_WIDTH] = 1'b1;
      tag_write_word[DESC_TAG_WIDTH-1:0] = f3_heap_tag;
    end
  end

  dfu_sram_sp #(
    .WIDTH(DESC_TAG_WORD_WIDTH)
  ) u_tag_sram (
    .clk(clk),
    .enable(sweep_write | fill_write | sram_read),
    .write_enable(sweep_write | fill_write),
    .address(sram_address),
    .write_data(tag_write_word),
    .read_data(tag_read_word)
  );

  dfu_sram_sp #(
    .WIDTH(DESC_WIDTH)
  ) u_data_sram (
    .clk(clk),
    .enable(fill_write | sram_read),
    .write_enable(fill_write),
    .address(sram_address),
    .write_data(filled_desc),
    .read_data(data_read_word)
  );

  // Miss sequence
  always_comb begin
    phase_next = phase;
    case (phase)
      COMPARE: begin
        if (f3_valid && !tag_hit && !f3_fault && !f3_refilled) begin
          phase_next = FETCH;
        end
      end
      FETCH: begin
        if (desc_sent) begin
          phase_next = WAIT_FILL;
        end
      end
      WAIT_FILL: begin
        if (desc_fill) begin
          phase_next = filled_error ? COMPARE : REREAD;
        end
      end
      REREAD: begin
        phase_next = CAPTURE;
      end
      CAPTURE: begin
        phase_next = COMPARE;
      end
      default: begin
        phase_next = COMPARE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= COMPARE;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
    end else begin
      phase <= phase_next;
      f2_valid <= f1_read | f2_stalled;
      f3_valid <= f2_advance | (f3_valid & ~f3_advance);
    end
  end

  always_ff @(posedge clk) begin
    if (f2_advance) begin
      f3_fault <= 1'b0;
    end else if ((phase == WAIT_FILL) && desc_fill && filled_error) begin
      f3_fault <= 1'b1;
    end else if ((phase == COMPARE) && f3_valid && !tag_hit && f3_refilled) begin
      f3_fault <= 1'b1;
    end
  end

  // A word that still misses after its own fill has a broken tag cell. The query then
  // ends with the fault status, so that the word can't loop descriptor fetches forever.
  always_ff @(posedge clk) begin
    if (f2_advance) begin
      f3_refilled <= 1'b0;
    end else if (phase == REREAD) begin
      f3_refilled <= 1'b1;
    end
  end

  // F2 and F3 registers
  dfu_clock_gate u_f2_gate (
    .clk(clk),
    .enable(f1_read),
    .test_enable(scan_en),
    .gated_clk(f2_clk)
  );

  always_ff @(posedge f2_clk) begin
    f2_heap <= f1_heap;
    f2_instance <= f1_instance;
    f2_mask <= f1_mask;
    f2_slot <= f1_slot;
  end

  dfu_clock_gate u_f3_gate (
    .clk(clk),
    .enable(f2_advance),
    .test_enable(scan_en),
    .gated_clk(f3_clk)
  );

  always_ff @(posedge f3_clk) begin
    f3_heap <= f2_heap;
    f3_desc_line <= heap_base + LINE_WIDTH'(f2_heap[HEAP_INDEX_WIDTH-1:3]);
    f3_instance <= f2_instance;
    f3_mask <= f2_mask;
    f3_slot <= f2_slot;
  end

  // The read data is taken from F2 or, after a fill, from F3's own re-read
  assign f3_data_load = f2_advance | (phase == CAPTURE);

  dfu_clock_gate u_f3_data_gate (
    .clk(clk),
    .enable(f3_data_load),
    .test_enable(scan_en),
    .gated_clk(f3_data_clk)
  );

  always_ff @(posedge f3_data_clk) begin
    f3_tag_parity <= tag_read_word[DESC_TAG_WIDTH+1];
    f3_tag_valid <= tag_read_word[DESC_TAG_WIDTH];
    f3_tag <= tag_read_word[DESC_TAG_WIDTH-1:0];
    f3_desc <= data_read_word;
  end

  // Descriptor fetch
  // The line is summed on the way into F3, off the fetch register's path. heap_base only
  // changes at a cfg_load, and the front end is empty then.
  assign desc_request = (phase == FETCH);
  assign desc_line = f3_desc_line;
  assign desc_word = f3_heap[2:0];

endmodule
