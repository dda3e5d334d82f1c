// Core copy of HEAP_BASE. The copy is loaded from an APB-side snapshot after
// every core reset and for every commit, and each load is announced to the front
// end by a cfg_load pulse. A commit is passed on as cfg_commit once the core has
// a copy, and it is answered with the first load asked after the commit arrived,
// which also answers a commit left pending across a core reset. cfg_commit is
// never high in the cycle of a cfg_load, so the front end can take a load that
// comes with the commit level high as the answer to that commit.
module dfu_cfg_core
  import dfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  evt_drained,

  // Snapshot handshake, asked from here
  output logic                  load_req,
  input  logic                  load_ack,
  input  logic [LINE_WIDTH-1:0] heap_snapshot,

  // Commit handshake, asked from the APB side
  input  logic                  commit_req,
  output logic                  commit_ack,

  output logic [LINE_WIDTH-1:0] cfg_heap_base,
  output logic                  cfg_load,
  output logic                  cfg_commit
);

  logic drained;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drained <= 1'b0;
    end else begin
      drained <= evt_drained;
    end
  end

  // Load handshake
  logic need_load;
  logic load_wanted;
  logic load_idle;
  logic load_done;
  logic load_start;

  assign load_wanted = need_load || (cfg_commit && drained);
  assign load_start = load_idle && load_wanted;

  dfu_handshake_ask u_load_ask (
    .clk(clk),
    .reset_n(reset_n),
    .start(load_wanted),
    .ack_in(load_ack),
    .req_out(load_req),
    .done(load_done),
    .idle(load_idle)
  );

  // Commit handshake
  logic commit_asked;
  logic load_for_commit;
  logic commit_answer;

  assign commit_answer = load_done && load_for_commit;

  dfu_handshake_answer u_commit_answer (
    .clk(clk),
    .req_in(commit_req),
    .answer(commit_answer),
    .ack_out(commit_ack),
    .asked(commit_asked)
  );

  // A load started before the commit arrived may hold an older snapshot
  always_ff @(posedge clk) begin
    if (load_start) begin
      load_for_commit <= commit_asked;
    end
  end

  logic configured;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      need_load <= 1'b1;
      configured <= 1'b0;
      cfg_load <= 1'b0;
      cfg_commit <= 1'b0;
    end else begin
      need_load <= need_load && !load_start;
      configured <= configured || load_done;
      cfg_load <= load_done;
      cfg_commit <= commit_asked && !commit_answer && configured;
    end
  end

  always_ff @(posedge clk) begin
    if (load_done) begin
      cfg_heap_base <= heap_snapshot;
    end
  end

endmodule
