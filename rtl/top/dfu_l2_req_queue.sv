// L2 request queue: front-end fetches wait here for a request credit. While the
// link is down the queue is empty, sends nothing and holds the credit count at its
// start value, so the count starts afresh at every rise of the link. fetch_ready
// is taken from the next occupancy, which leaves room for the fetch that the
// front end may send in the cycle that it sees fetch_ready fall.
module dfu_l2_req_queue
  import dfu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       link_up,

  input  logic                       fetch_valid,
  input  logic [LINE_WIDTH-1:0]      fetch_line,
  input  logic [FETCH_TAG_WIDTH-1:0] fetch_tag,
  output logic                       fetch_ready,

  output logic                       l2_req_valid,
  output logic [L2_REQ_WIDTH-1:0]    l2_req_data,
  input  logic                       l2_req_credit
);

  localparam int POINTER_WIDTH = $clog2(L2_REQ_QUEUE_DEPTH);
  localparam int COUNT_WIDTH = POINTER_WIDTH + 1;
  localparam int READY_FREE = 2;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic [COUNT_WIDTH-1:0]   credits;
  logic                     push;
  logic                     send;

  assign push = fetch_valid && link_up;
  assign send = link_up && count != '0 && credits != '0;
  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(send);

  // Entries
  logic [L2_REQ_WIDTH-1:0] entry [L2_REQ_QUEUE_DEPTH];

  for (genvar index = 0; index < L2_REQ_QUEUE_DEPTH; index++) begin : g_entry
    logic entry_clk;

    dfu_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == index),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [L2_REQ_WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {fetch_tag, fetch_line};
    end

    assign entry[index] = stored;
  end

  // Pointers, occupancy and credits
  always_ff @(posedge clk) begin
    if (!reset_n || !link_up) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= COUNT_WIDTH'(L2_REQ_CREDITS);
      l2_req_valid <= 1'b0;
      fetch_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(push);
      read_pointer <= read_pointer + POINTER_WIDTH'(send);
      count <= count_next;
      credits <= credits + COUNT_WIDTH'(l2_req_credit) - COUNT_WIDTH'(send);
      l2_req_valid <= send;
      fetch_ready <= count_next <= COUNT_WIDTH'(L2_REQ_QUEUE_DEPTH - READY_FREE);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    l2_req_data <= entry[read_pointer];
  end

endmodule
