`timescale 1ns / 1ps

package pob_tb_pkg;
  import pob_ref_model_pkg::*;

  typedef struct {
    logic [63:0] header;
    logic [127:0] data [4];
    int beats;
    int send_beats;
    bit stray;
  } source_write_t;

  typedef struct {
    int dest;
    logic [63:0] header;
    logic [127:0] data [4];
    int unsigned id;
  } peer_write_t;

  localparam longint HOLD_FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;

  pob_ref_model model = new();

  // random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [127:0] random_beat();
    return {random32(), random32(), random32(), random32()};
  endfunction

  bit trace = 0;

  // shared cycle count of core_clk
  longint core_cycle = 0;

  // device knobs and queues
  source_write_t source_queue [8][$];
  int out_ready_percent [8] = '{default: 100};
  int in_gap_percent [8] = '{default: 0};
  int in_busy [8] = '{default: 0};
  int delivered_local [8] = '{default: 0};
  int delivered_local_total = 0;
  int abort_count = 0;
  int aborted_writes [8] = '{default: 0};
  bit out_hold_in_write [8] = '{default: 0};
  bit out_in_write [8] = '{default: 0};

  // throughput marks
  int tx_measure_from = -1;
  longint tx_start_cycle = -1;
  longint tx_end_cycle = -1;
  int rx_measure_from = -1;
  realtime rx_delivered_at [$];

  // link behaviour
  int link_write_delay_max = 8;
  int link_ctl_delay_max = 8;
  int link_credit_delay_max = 8;
  int hold_timeout = 1500;
  int hold_from_local [8][8] = '{default: '{default: -1}};
  int hold_from_peer [8][8] = '{default: '{default: -1}};
  int hold_flags [8][8] = '{default: '{default: 0}};
  int release_held_every = 0;
  bit hold_answers_link = 0;

  // peer knobs
  int peer_drain_percent [8] = '{default: 100};
  bit peer_hold_answers = 0;
  int peer_release_skew = 0;
  int peer_start_link_delay = 0;
  int peer_ack_link_delay = 0;
  bit peer_garbage_after_reset = 0;
  bit peer_late_start = 0;
  bit peer_late_ack = 0;
  bit peer_stop_sources = 0;
  peer_write_t peer_source [8][$];

  // peer state seen by the tests
  bit peer_link_up = 0;
  bit dut_link_inputs_up = 0;
  bit dut_link_error = 0;
  int captured_writes = 0;
  int link_rx_writes = 0;
  int captured_stream [8][8];
  int sent_stream [8][8];
  int peer_sent_writes = 0;
  int peer_waiting_flags = 0;
  int peer_held_tokens = 0;
  int peer_queued_lines = 0;
  int link_items = 0;
  int answers_sent = 0;
  int tokens_received = 0;

  function automatic void clear_link_knobs();
    foreach (hold_from_local[p, d]) begin
      hold_from_local[p][d] = -1;
      hold_from_peer[p][d] = -1;
      hold_flags[p][d] = 0;
    end
    release_held_every = 0;
    hold_answers_link = 0;
  endfunction

  function automatic void make_beats(int unsigned id, int beats, output logic [127:0] data [4]);
    for (int k = 0; k < 4; k++)
      data[k] = k < beats ? random_beat() : '0;
    data[0][31:0] = id;
  endfunction

  // an address on the lowest page that the port's windows map to dest
  function automatic logic [47:0] window_address(int port, int dest);
    for (int page = 0; page < 8; page++)
      if (model.route(port, 48'(page) << 12) == dest)
        return {33'h0, 3'(page), 6'(random32()), 6'h0};
    model.fail($sformatf("bench error: port %0d has no window to destination %0d", port, dest));
    return miss_address();
  endfunction

  function automatic logic [47:0] miss_address();
    return {16'h0F00, 20'(random32()), 12'h0};
  endfunction

  function automatic bit reachable(int port, int dest);
    for (int page = 0; page < 8; page++)
      if (model.route(port, 48'(page) << 12) == dest)
        return 1;
    return 0;
  endfunction

  // local device N sends a write to destination dest, or to no window if dest is negative
  function automatic void local_send(int port, int dest, bit flag, int beats);
    source_write_t write;
    int unsigned id;
    id = model.new_id();
    if (flag)
      beats = random_range(1, 4);
    write.header = {13'b0, flag, 2'(beats - 1), dest < 0 ? miss_address() : window_address(port, dest)};
    if (flag)
      beats = 1;
    make_beats(id, beats, write.data);
    write.beats = beats;
    write.send_beats = beats;
    write.stray = 0;
    source_queue[port].push_back(write);
  endfunction

  function automatic void local_send_address(int port, logic [47:0] address, bit flag, int beats);
    source_write_t write;
    if (flag)
      beats = 1;
    write.header = {13'b0, flag, 2'(beats - 1), address};
    make_beats(model.new_id(), beats, write.data);
    write.beats = beats;
    write.send_beats = beats;
    write.stray = 0;
    source_queue[port].push_back(write);
  endfunction

  // a write cut short, or a beat that continues nothing
  function automatic void local_fragment(int port, int dest, bit stray);
    source_write_t write;
    write.header = {13'b0, 1'b0, 2'd3, window_address(port, dest)};
    make_beats(model.new_id(), 4, write.data);
    write.beats = 4;
    write.send_beats = stray ? 1 : random_range(1, 3);
    write.stray = stray;
    source_queue[port].push_back(write);
  endfunction

  function automatic void peer_send(int port, int dest, bit flag, int beats);
    peer_write_t write;
    if (flag)
      beats = 1;
    write.id = model.new_id();
    write.dest = dest;
    write.header = {13'b0, flag, 2'(beats - 1), 16'(16'h0200 + port), 26'(random32()), 6'h0};
    make_beats(write.id, beats, write.data);
    peer_source[port].push_back(write);
  endfunction

  function automatic int local_backlog();
    int count;
    count = 0;
    foreach (source_queue[port])
      count += source_queue[port].size() + in_busy[port];
    return count;
  endfunction

  function automatic int peer_backlog();
    int count;
    count = 0;
    foreach (peer_source[port])
      count += peer_source[port].size();
    return count;
  endfunction

endpackage
