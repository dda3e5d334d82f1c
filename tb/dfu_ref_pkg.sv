// Reference model of the unit's results and of the memory behind L2
package dfu_ref_pkg;

  typedef logic [41:0]  line_t;
  typedef logic [511:0] record_t;
  typedef logic [95:0]  query_t;
  typedef logic [543:0] result_t;

  // Must equal TRACKER_ENTRIES of dfu_fe, which the bench can't read from the DUT
  int tracker_entries = 48;
  localparam int REQUEST_CREDITS = 8;
  localparam int BEAT_CREDITS = 8;
  localparam logic [5:0] DESCRIPTOR_TAG_BASE = 6'h38;
  localparam logic [7:0] STATUS_VISIBLE = 8'h01;
  localparam logic [7:0] STATUS_FAULT = 8'h02;

  record_t image [line_t];
  bit      error_lines [line_t];
  line_t   heap_base;
  logic [31:0] salt = 32'h5eed_0001;
  longint  cycle;

  // Time of the last rising edge of clk, stamped by the clock generator
  realtime clk_rise_time = -1.0;

  // Set once both resets have acted after power-up, for checks bound inside the design
  bit powered_up = 1'b0;

  function automatic void fail(string message);
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    $finish;
  endfunction

  // A line that no test wrote holds a hash of its address
  function automatic logic [31:0] mix32(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    z = z ^ (z >> 31);
    return z[31:0];
  endfunction

  function automatic record_t hashed_line(line_t line);
    record_t data;
    for (int w = 0; w < 16; w++) begin
      data[32*w +: 32] = mix32({line, 4'(w), salt[17:0]});
    end
    data[511:488] = '0;
    return data;
  endfunction

  function automatic record_t line_data(line_t line);
    if (image.exists(line)) begin
      return image[line];
    end
    return hashed_line(line);
  endfunction

  // Writers
  function automatic void set_record(line_t line, logic [7:0] mask);
    record_t data;
    data = hashed_line(line);
    data[487:480] = mask;
    image[line] = data;
  endfunction

  function automatic line_t descriptor_line(logic [31:0] heap_index);
    return heap_base + line_t'(heap_index[31:3]);
  endfunction

  function automatic void set_descriptor_at(line_t base_of_heap, logic [31:0] heap_index,
                                            line_t base_line, logic [21:0] count);
    line_t   line;
    record_t data;
    line = base_of_heap + line_t'(heap_index[31:3]);
    data = line_data(line);
    data[64*heap_index[2:0] +: 64] = {count, base_line};
    image[line] = data;
  endfunction

  function automatic void set_descriptor(logic [31:0] heap_index, line_t base_line, logic [21:0] count);
    set_descriptor_at(heap_base, heap_index, base_line, count);
  endfunction

  function automatic void set_error(line_t line, bit value);
    if (value) begin
      error_lines[line] = 1'b1;
    end else if (error_lines.exists(line)) begin
      error_lines.delete(line);
    end
  endfunction

  function automatic bit is_error(line_t line);
    return error_lines.exists(line);
  endfunction

  // Query fields
  function automatic query_t make_query(logic [23:0] ray_id, logic [31:0] heap_index,
                                        logic [31:0] instance_index, logic [7:0] ray_mask);
    return {ray_mask, instance_index, heap_index, ray_id};
  endfunction

  function automatic logic [23:0] query_ray_id(query_t query);
    return query[23:0];
  endfunction

  function automatic logic [31:0] query_heap_index(query_t query);
    return query[55:24];
  endfunction

  function automatic logic [31:0] query_instance_index(query_t query);
    return query[87:56];
  endfunction

  function automatic logic [7:0] query_ray_mask(query_t query);
    return query[95:88];
  endfunction

  function automatic logic [63:0] descriptor_of(logic [31:0] heap_index);
    record_t data;
    data = line_data(descriptor_line(heap_index));
    return data[64*heap_index[2:0] +: 64];
  endfunction

  function automatic line_t instance_line(query_t query);
    logic [63:0] descriptor;
    descriptor = descriptor_of(query_heap_index(query));
    return descriptor[41:0] + line_t'(query_instance_index(query));
  endfunction

  // Expected result
  function automatic result_t fault_result(logic [23:0] ray_id);
    return {STATUS_FAULT, ray_id, 512'b0};
  endfunction

  function automatic result_t expected_result(query_t query, bit forced_fault);
    logic [31:0] heap_index;
    logic [63:0] descriptor;
    line_t       line;
    record_t     record;
    logic [7:0]  status;

    heap_index = query_heap_index(query);
    if (forced_fault || is_error(descriptor_line(heap_index))) begin
      return fault_result(query_ray_id(query));
    end

    descriptor = descriptor_of(heap_index);
    if (query_instance_index(query) >= {10'b0, descriptor[63:42]}) begin
      return fault_result(query_ray_id(query));
    end

    line = descriptor[41:0] + line_t'(query_instance_index(query));
    if (is_error(line)) begin
      return fault_result(query_ray_id(query));
    end

    record = line_data(line);
    status = (|(record[487:480] & query_ray_mask(query))) ? STATUS_VISIBLE : 8'h00;
    return {status, query_ray_id(query), record};
  endfunction

  // STATUS.FILL_ERROR (revision 2). An error beat taken while the link is up sets the
  // core's flag, and a core reset clears it within six cycles of rst_n falling. A change
  // at time T is seen by a read whose setup phase ends more than three pclk periods after
  // T, and by none that ends within two, so the bench allows either value in between.
  real     fill_error_clk_ns = 1.0;
  real     fill_error_pclk_ns = 10.0;
  bit      fill_error;
  bit      fill_error_old;
  realtime fill_error_from = -1.0;
  realtime fill_error_until = -1.0;
  realtime fill_error_set_at = -1.0;
  realtime core_reset_fall = -1.0e6;
  int      error_beats;

  // A change of the flag somewhere between start and stop. A pulse is a set that a core
  // reset already under way takes back, so only its window counts.
  function automatic void fill_error_change(bit value, realtime start, realtime stop, bit pulse);
    realtime first;
    realtime last;
    if (value == fill_error && !pulse) return;
    first = start + 2.0 * fill_error_pclk_ns;
    last = stop + 3.0 * fill_error_pclk_ns;
    if (first <= fill_error_until) begin
      if (first < fill_error_from) fill_error_from = first;
      if (last > fill_error_until) fill_error_until = last;
    end else begin
      fill_error_old = fill_error;
      fill_error_from = first;
      fill_error_until = last;
    end
    if (!pulse) begin
      fill_error = value;
      if (value) fill_error_set_at = start;
    end
  endfunction

  // An error beat taken at the rising edge at time taken_at
  function automatic void note_error_beat(realtime taken_at);
    error_beats++;
    if (taken_at <= core_reset_fall + 6.0 * fill_error_clk_ns) begin
      fill_error_change(1'b0, taken_at, core_reset_fall + 6.0 * fill_error_clk_ns, 1'b1);
    end else begin
      fill_error_change(1'b1, taken_at, taken_at, 1'b0);
    end
  endfunction

  function automatic void note_core_reset(realtime fall);
    core_reset_fall = fall;
    fill_error_change(1'b0, fall, fall + 6.0 * fill_error_clk_ns, 1'b0);
  endfunction

  // Expected bit for a read whose setup phase ended at data_edge: 0 or 1, or -1 for either
  function automatic int fill_error_expected(realtime data_edge);
    if (data_edge > fill_error_until) return int'(fill_error);
    if (data_edge <= fill_error_from) return int'(fill_error_old);
    return -1;
  endfunction

endpackage
