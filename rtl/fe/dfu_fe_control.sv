// Init and commit control. After reset, and again after every drained commit, we wait for
// cfg_load, then sweep the descriptor tag SRAM to zero while one CLEAR goes to the banks.
// Queries are accepted only in RUN. A commit stops acceptance, waits until the unit is idle,
// and holds evt_drained until the next cfg_load starts the sweep.
module dfu_fe_control
  import dfu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [LINE_WIDTH-1:0]       cfg_heap_base,
  input  logic                        cfg_load,
  input  logic                        cfg_commit,
  input  logic                        idle,

  output logic [LINE_WIDTH-1:0]       heap_base,
  output logic                        accepting,
  output logic                        sweep_write,
  output logic [DESC_INDEX_WIDTH-1:0] sweep_address,
  output logic                        clear_request,
  output logic                        drained
);

  localparam int SWEEP_LAST = SWEEP_CYCLES + SWEEP_MARGIN - 1;

  typedef enum logic [2:0] {
    WAIT_LOAD,
    SWEEP,
    RUN,
    DRAIN,
    DRAINED
  } control_state_t;

  control_state_t state;
  control_state_t state_next;
  logic           load_q;
  logic           commit_q;
  logic           commit_answered;
  logic           commit_pending;
  logic           load_taken;
  logic [8:0]     sweep_count;
  logic           base_enable;
  logic           base_clk;

  // Configuration inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      load_q <= cfg_load;
      commit_q <= cfg_commit;
    end
  end

  // The base is captured straight from the port in the cycle of cfg_load, so it is ready
  // when the sweep starts. A load outside WAIT_LOAD or DRAINED is ignored.
  assign base_enable = cfg_load & ((state == WAIT_LOAD) | (state == DRAINED));

  dfu_clock_gate u_base_gate (
    .clk(clk),
    .enable(base_enable),
    .test_enable(scan_en),
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    heap_base <= cfg_heap_base;
  end

  // State
  assign load_taken = load_q & ((state == WAIT_LOAD) | (state == DRAINED));
  assign commit_pending = commit_q & ~commit_answered;

  always_comb begin
    state_next = state;
    case (state)
      WAIT_LOAD: begin
        if (load_taken) begin
          state_next = SWEEP;
        end
      end
      SWEEP: begin
        if (sweep_count == 9'(SWEEP_LAST)) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (commit_pending) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (idle) begin
          state_next = DRAINED;
        end
      end
      DRAINED: begin
        if (load_taken) begin
          state_next = SWEEP;
        end
      end
      default: begin
        state_next = WAIT_LOAD;
      end
    endcase
  end

  // A commit level still high at the load that answers it must not start another drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_LOAD;
      commit_answered <= 1'b0;
      drained <= 1'b0;
    end else begin
      state <= state_next;
      if (!commit_q) begin
        commit_answered <= 1'b0;
      end else if (load_taken) begin
        commit_answered <= 1'b1;
      end
      drained <= (state_next == DRAINED);
    end
  end

  // Sweep counter
  always_ff @(posedge clk) begin
    if (state != SWEEP) begin
      sweep_count <= '0;
    end else begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  assign sweep_write = (state == SWEEP) & ~sweep_count[8];
  assign sweep_address = sweep_count[7:0];
  assign clear_request = (state == SWEEP) & (sweep_count == 9'd0);
  assign accepting = (state == RUN) & ~commit_pending;

endmodule
