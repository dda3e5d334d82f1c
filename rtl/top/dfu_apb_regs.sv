// APB registers on pclk, with the pclk ends of the configuration, commit and
// counter handshakes and the status synchronizers. Every access completes in its
// first access cycle once the APB side is out of reset, which it leaves when the
// first counter round after the reset has filled the counter copy. Read data and
// the error flag are registered while psel is high, ahead of the cycle that
// completes.
module dfu_apb_regs
  import dfu_pkg::*;
(
  input  logic                           pclk,
  input  logic                           reset_n,

  input  logic                           apb_psel,
  input  logic                           apb_penable,
  input  logic                           apb_pwrite,
  input  logic [11:0]                    apb_paddr,
  input  logic [31:0]                    apb_pwdata,
  output logic [31:0]                    apb_prdata,
  output logic                           apb_pready,
  output logic                           apb_pslverr,

  // Configuration snapshot, asked from the core
  input  logic                           load_req,
  output logic                           load_ack,
  output logic [LINE_WIDTH-1:0]          heap_snapshot,

  // Commit, asked from here
  output logic                           commit_req,
  input  logic                           commit_ack,

  // Counter snapshot, asked from here
  output logic                           counter_req,
  input  logic                           counter_ack,
  input  logic [COUNTER_COUNT-1:0][31:0] counter_snapshot,

  // Status levels from the core
  input  logic                           core_ready,
  input  logic                           core_link_up,
  input  logic                           core_fill_error
);

  // Revision 2. DFU_ID in the package keeps revision 1's value, because the
  // partitions are built from that package and their views must not change.
  // The ID's low byte comes from strap cells, so that a metal-only change can
  // give the next revision its number.
  localparam logic [7:0] REVISION = 8'h02;

  logic [7:0] revision;

  dfu_revision_straps #(
    .VALUE(REVISION)
  ) u_revision (
    .revision(revision)
  );

  // Access decode
  logic write_done;
  logic read_setup;

  assign write_done = apb_psel && apb_penable && apb_pready && apb_pwrite;
  assign read_setup = apb_psel && !(apb_penable && apb_pready);

  // Configuration registers
  logic [31:0]              heap_base_low;
  logic [LINE_WIDTH-33:0]   heap_base_high;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      heap_base_low <= '0;
      heap_base_high <= '0;
    end else if (write_done) begin
      if (apb_paddr == ADDR_HEAP_BASE_LO) begin
        heap_base_low <= apb_pwdata;
      end
      if (apb_paddr == ADDR_HEAP_BASE_HI) begin
        heap_base_high <= apb_pwdata[LINE_WIDTH-33:0];
      end
    end
  end

  // Snapshot for the core, answered once the APB side is out of reset. A load
  // asked in the reset waits, and one already answered is left alone.
  logic load_asked;

  dfu_handshake_answer u_load_answer (
    .clk(pclk),
    .req_in(load_req),
    .answer(reset_n),
    .ack_out(load_ack),
    .asked(load_asked)
  );

  always_ff @(posedge pclk) begin
    if (load_asked && reset_n) begin
      heap_snapshot <= {heap_base_high, heap_base_low};
    end
  end

  // Commit. A write that arrives before the previous handshake has ended waits in
  // commit_pending, so the core never misses the request edge.
  logic commit_pending;
  logic commit_idle;
  logic commit_write;

  assign commit_write = write_done && apb_paddr == ADDR_CONTROL && apb_pwdata[0];

  dfu_handshake_ask u_commit_ask (
    .clk(pclk),
    .reset_n(reset_n),
    .start(commit_pending),
    .ack_in(commit_ack),
    .req_out(commit_req),
    /* verilator lint_off PINCONNECTEMPTY */
    .done(),
    /* verilator lint_on PINCONNECTEMPTY */
    .idle(commit_idle)
  );

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= commit_write || (commit_pending && !commit_idle);
    end
  end

  // Counter copy, asked again as soon as each round ends. The copy keeps its
  // value through an APB reset, and apb_pready stays low after the reset until
  // a round has filled it, so a read never sees a copy that was never loaded.
  logic                           counter_done;
  logic [COUNTER_COUNT-1:0][31:0] counter_copy;
  logic                           counter_loaded;

  dfu_handshake_ask u_counter_ask (
    .clk(pclk),
    .reset_n(reset_n),
    .start(1'b1),
    .ack_in(counter_ack),
    .req_out(counter_req),
    .done(counter_done),
    /* verilator lint_off PINCONNECTEMPTY */
    .idle()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  always_ff @(posedge pclk) begin
    if (counter_done) begin
      counter_copy <= counter_snapshot;
    end
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      counter_loaded <= 1'b0;
    end else begin
      counter_loaded <= counter_loaded || counter_done;
    end
  end

  // Status synchronizers
  logic ready_sync;
  logic link_sync;

  dfu_sync u_ready_sync (
    .clk(pclk),
    .data_in(core_ready),
    .data_out(ready_sync)
  );

  dfu_sync u_link_sync (
    .clk(pclk),
    .data_in(core_link_up),
    .data_out(link_sync)
  );

  logic fill_error_sync;

  dfu_sync u_fill_error_sync (
    .clk(pclk),
    .data_in(core_fill_error),
    .data_out(fill_error_sync)
  );

  // Read decode
  logic [31:0] read_data;
  logic        address_error;

  always_comb begin
    read_data = '0;
    address_error = 1'b0;
    case (apb_paddr)
      ADDR_ID: read_data = {DFU_ID[31:8], revision};
      ADDR_CONTROL: read_data[0] = commit_pending || commit_req;
      ADDR_HEAP_BASE_LO: read_data = heap_base_low;
      ADDR_HEAP_BASE_HI: read_data[LINE_WIDTH-33:0] = heap_base_high;
      ADDR_STATUS: read_data[3:0] = {fill_error_sync, commit_pending || !commit_idle, link_sync, ready_sync};
      ADDR_QUERY_COUNT: read_data = counter_copy[0];
      ADDR_RESULT_COUNT: read_data = counter_copy[1];
      ADDR_HIT_COUNT: read_data = counter_copy[2];
      ADDR_MISS_COUNT: read_data = counter_copy[3];
      ADDR_DESC_MISS_COUNT: read_data = counter_copy[4];
      ADDR_FAULT_COUNT: read_data = counter_copy[5];
      default: address_error = 1'b1;
    endcase
  end

  // Response registers
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      apb_pready <= 1'b0;
    end else begin
      if (read_setup) begin
        apb_prdata <= read_data;
        apb_pslverr <= address_error;
      end
      apb_pready <= counter_loaded;
    end
  end

endmodule
