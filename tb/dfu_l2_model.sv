// L2 side of the request and fill links, enforcing their credit and cancellation rules
module dfu_l2_model
  import dfu_ref_pkg::*;
(
  input  logic         clk,
  input  logic         l2_link_up,
  input  logic         l2_req_valid,
  input  logic [47:0]  l2_req_data,
  output logic         l2_req_credit,
  output logic         l2_fill_valid,
  output logic [255:0] l2_fill_data,
  output logic [5:0]   l2_fill_tag,
  output logic         l2_fill_last,
  output logic         l2_fill_error,
  input  logic         l2_fill_credit,
  input  logic         settled
);

  typedef struct {
    logic [5:0] tag;
    line_t      line;
    longint     ready;
    longint     accepted;
    bit         error_first;
    bit         error_second;
  } read_t;

  // Settings, changed by the tests between phases
  int latency = 20;
  int error_latency = -1;
  int jitter = 0;
  int credit_delay = 2;
  int beat_gap = 0;
  bit in_order = 0;
  bit stale = 0;
  int line_latency [line_t];

  // Beats that carry an error: 0 the first only, 1 the second only, 2 both, -1 at random.
  // With error_noise, l2_fill_error is random in every cycle without a beat.
  int error_pick = -1;
  bit error_noise = 0;

  // Error beats forced onto the pins, for FILL_ERROR around link-down: a first beat in
  // every cycle from now until the link has gone down and come up again, and in that
  // first cycle up only with force_at_rise
  bit force_until_rise = 0;
  bit force_at_rise = 0;
  bit force_seen_down;

  // Counts since the last rise of l2_link_up
  int request_owed;
  int beat_credits;
  bit link;

  // Counts since the bench last cleared them, cancelled reads aside
  int instance_requests;
  int descriptor_requests;
  int fills;
  int error_fills;
  int cancelled;
  int max_instance_outstanding;
  int requests_per_line [line_t];
  line_t first_descriptor_line;
  logic [5:0] first_descriptor_tag;
  line_t last_descriptor_line;
  logic [5:0] first_tag_of_line [line_t];
  logic [5:0] last_tag_of_line [line_t];
  logic [5:0] last_instance_tag;
  longint last_request_cycle [line_t];
  int shortest_turn = -1;

  read_t  reads [$];
  longint credit_times [$];
  read_t  current;
  bit     in_fill;
  int     gap_left;

  initial begin
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_data = '0;
    l2_fill_tag = '0;
    l2_fill_last = 1'b0;
    l2_fill_error = 1'b0;
  end

  function automatic void clear_counts();
    instance_requests = 0;
    descriptor_requests = 0;
    fills = 0;
    error_fills = 0;
    max_instance_outstanding = 0;
    requests_per_line.delete();
    first_tag_of_line.delete();
    last_tag_of_line.delete();
    last_request_cycle.delete();
  endfunction

  function automatic int outstanding();
    return reads.size() + (in_fill ? 1 : 0);
  endfunction

  function automatic int instance_outstanding();
    int count;
    count = 0;
    foreach (reads[i]) begin
      if (reads[i].tag < DESCRIPTOR_TAG_BASE) count++;
    end
    if (in_fill && current.tag < DESCRIPTOR_TAG_BASE) count++;
    return count;
  endfunction

  function automatic bit tag_in_use(logic [5:0] tag);
    foreach (reads[i]) begin
      if (reads[i].tag == tag) return 1'b1;
    end
    return in_fill && current.tag == tag;
  endfunction

  function automatic bit line_in_flight(line_t line);
    foreach (reads[i]) begin
      if (reads[i].line == line) return 1'b1;
    end
    return in_fill && current.line == line;
  endfunction

  function automatic int pick_ready();
    int best;
    best = -1;
    foreach (reads[i]) begin
      if (reads[i].ready <= cycle) begin
        if (in_order) return (i == 0) ? 0 : -1;
        if (best < 0 || reads[i].ready < reads[best].ready) best = i;
      end
    end
    return best;
  endfunction

  function automatic void accept_request(logic [47:0] data);
    read_t   read;
    record_t unused;
    int      pick;

    read.tag = data[47:42];
    read.line = data[41:0];
    if (read.tag >= 6'(tracker_entries) && read.tag < DESCRIPTOR_TAG_BASE) begin
      fail($sformatf("L2 request with tag %0d, which is neither a tracker entry nor a descriptor fetch", read.tag));
    end
    if (tag_in_use(read.tag)) begin
      fail($sformatf("L2 request reuses tag %0d while a read with that tag is outstanding", read.tag));
    end
    if (read.tag < DESCRIPTOR_TAG_BASE && line_in_flight(read.line)) begin
      fail($sformatf("line %h requested again while L2 still holds a read of it", read.line));
    end
    request_owed++;
    if (request_owed > REQUEST_CREDITS) begin
      fail("L2 request sent without a request credit");
    end

    read.accepted = cycle;
    read.ready = cycle + longint'(latency) + (jitter > 0 ? longint'($urandom_range(jitter, 0)) : 0);
    if (line_latency.exists(read.line)) begin
      read.ready = cycle + longint'(line_latency[read.line]);
    end
    read.error_first = 1'b0;
    read.error_second = 1'b0;
    if (is_error(read.line) && error_latency >= 0) begin
      read.ready = cycle + longint'(error_latency);
    end
    if (is_error(read.line)) begin
      pick = error_pick >= 0 ? error_pick : $urandom_range(2, 0);
      read.error_first = (pick != 1);
      read.error_second = (pick != 0);
    end
    reads.push_back(read);
    credit_times.push_back(cycle + longint'(credit_delay) + longint'($urandom_range(credit_delay, 0)));

    if (read.tag >= DESCRIPTOR_TAG_BASE) begin
      if (descriptor_requests == 0) begin
        first_descriptor_line = read.line;
        first_descriptor_tag = read.tag;
      end
      descriptor_requests++;
      last_descriptor_line = read.line;
    end else begin
      instance_requests++;
      last_instance_tag = read.tag;
    end
    if (requests_per_line.exists(read.line)) begin
      requests_per_line[read.line]++;
    end else begin
      requests_per_line[read.line] = 1;
      first_tag_of_line[read.line] = read.tag;
    end
    last_tag_of_line[read.line] = read.tag;
    last_request_cycle[read.line] = cycle;
    if (instance_outstanding() > max_instance_outstanding) begin
      max_instance_outstanding = instance_outstanding();
    end
  endfunction

  function automatic void drive_beat(bit second);
    record_t data;
    data = line_data(current.line);
    l2_fill_valid = 1'b1;
    l2_fill_tag = current.tag;
    l2_fill_last = second;
    l2_fill_error = second ? current.error_second : current.error_first;
    if (current.error_first || current.error_second) begin
      l2_fill_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end else begin
      l2_fill_data = second ? data[511:256] : data[255:0];
    end
    beat_credits--;
  endfunction

  // Inputs are sampled and outputs driven at the falling edge, so both hold the values
  // that the DUT sees at the next rising edge.
  always @(negedge clk) begin
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_last = 1'b0;
    l2_fill_error = 1'b0;
    l2_fill_tag = 6'($urandom);
    l2_fill_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

    // Link-down cancels everything, reads in progress included
    // Before the power-up reset has reached the outputs the link counts as down and is not judged
    if (l2_link_up !== 1'b1 || !settled) begin
      if (link) begin
        cancelled += outstanding();
      end
      link = 1'b0;
      reads.delete();
      credit_times.delete();
      in_fill = 1'b0;
      if (settled && l2_req_valid === 1'b1) begin
        fail("l2_req_valid while l2_link_up is low");
      end
      if (settled && l2_fill_credit === 1'b1) begin
        fail("l2_fill_credit while l2_link_up is low");
      end

      // Stale beats and credits, which the DUT must ignore while the link is down
      if (stale) begin
        l2_req_credit = 1'($urandom);
        l2_fill_valid = 1'($urandom);
        l2_fill_tag = 6'($urandom_range(3, 0));
        l2_fill_last = 1'($urandom);
      end
      if (stale && error_noise) begin
        l2_fill_error = 1'($urandom);
      end
    end else begin
      if (!link) begin
        request_owed = 0;
        beat_credits = BEAT_CREDITS;
      end
      link = 1'b1;

      // Returns from the DUT
      if (l2_fill_credit === 1'b1) begin
        beat_credits++;
        if (beat_credits > BEAT_CREDITS) begin
          fail("DUT returned more beat credits than it consumed");
        end
      end
      if (l2_req_valid === 1'b1) begin
        accept_request(l2_req_data);
      end

      // Request credits, one pulse a cycle
      if (credit_times.size() > 0 && credit_times[0] <= cycle) begin
        void'(credit_times.pop_front());
        l2_req_credit = 1'b1;
        request_owed--;
      end

      // Fill beats, never interleaved between fills
      if (in_fill) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (beat_credits > 0) begin
          drive_beat(1'b1);
          in_fill = 1'b0;
          if (shortest_turn < 0 || cycle - current.accepted < shortest_turn) begin
            shortest_turn = int'(cycle - current.accepted);
          end
          fills++;
          if (current.error_first || current.error_second) error_fills++;
        end
      end else if (beat_credits > 0) begin
        int pick;
        pick = pick_ready();
        if (pick >= 0) begin
          current = reads[pick];
          reads.delete(pick);
          drive_beat(1'b0);
          in_fill = 1'b1;
          gap_left = beat_gap > 0 ? $urandom_range(beat_gap, 0) : 0;
        end
      end
    end

    if (error_noise && l2_fill_valid !== 1'b1) begin
      l2_fill_error = 1'($urandom);
    end

    // Forced error beats
    if (force_until_rise) begin
      if (l2_link_up !== 1'b1) begin
        force_seen_down = 1'b1;
      end
      if (force_seen_down && l2_link_up === 1'b1) begin
        force_until_rise = 1'b0;
        force_seen_down = 1'b0;
      end
      if (force_until_rise || force_at_rise) begin
        l2_fill_valid = 1'b1;
        l2_fill_last = 1'b0;
        l2_fill_error = 1'b1;
      end
      if (!force_until_rise) begin
        force_at_rise = 1'b0;
      end
    end

    // Reference of STATUS.FILL_ERROR, from what the DUT takes at the next rising edge
    if (settled && l2_link_up === 1'b1 && l2_fill_valid === 1'b1 && l2_fill_error === 1'b1) begin
      note_error_beat($realtime + fill_error_clk_ns / 2.0);
    end
  end

endmodule
