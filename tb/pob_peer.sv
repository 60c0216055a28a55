`timescale 1ns / 1ps

module pob_peer
  import pob_ref_model_pkg::*;
  import pob_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         link_tx_data_valid,
  input  logic [255:0] link_tx_data,
  input  logic         link_tx_hdr_valid,
  input  logic [63:0]  link_tx_hdr,
  input  logic         link_tx_ctl_valid,
  input  logic [39:0]  link_tx_ctl,
  input  logic         link_tx_credit_valid,
  input  logic [2:0]   link_tx_credit,

  output logic         link_rx_data_valid,
  output logic [255:0] link_rx_data,
  output logic         link_rx_hdr_valid,
  output logic [63:0]  link_rx_hdr,
  output logic         link_rx_ctl_valid,
  output logic [39:0]  link_rx_ctl,
  output logic         link_rx_credit_valid,
  output logic [2:0]   link_rx_credit
);

  localparam int KIND_WRITE = 0;
  localparam int KIND_CTL = 1;
  localparam int KIND_CREDIT = 2;

  localparam logic [1:0] CTL_START = 2'b00;
  localparam logic [1:0] CTL_ACK = 2'b01;
  localparam logic [1:0] CTL_TOKEN = 2'b10;
  localparam logic [1:0] CTL_ANSWER = 2'b11;

  localparam int START_WAIT = 256;
  localparam int START_LATE = 32;
  localparam int CREDITS = 32;

  // cycles from a link error at the receive pins to a silent transmitter
  localparam int ERROR_GRACE = 8;

  typedef struct {
    int kind;
    logic [63:0] header;
    logic [255:0] half [2];
    logic [39:0] ctl;
    logic [2:0] credit;
    longint due;
    bit held;
  } link_item_t;

  link_item_t inbound [$];
  link_item_t outbound_writes [$];
  link_item_t outbound_ctl [$];
  link_item_t outbound_credits [$];

  longint cycle = 0;
  bit in_reset = 0;
  longint release_cycle = 0;
  longint start_at = 0;
  bit start_queued = 0;
  longint start_driven_at = 0;
  longint ack_driven_at = 0;
  bit got_start = 0;
  bit got_ack = 0;
  longint error_at = 0;

  bit capture_second = 0;
  link_item_t capture_item;
  int dut_outstanding [8] = '{default: 0};
  longint last_dut_answer = 0;

  logic [9:0] rx_count [8][8][2];
  bit token_held [8][8];
  logic [4:0] token_tag [8][8];
  bit token_epoch [8][8];
  logic [9:0] token_count [8][8];
  link_item_t rx_queue [8][$];
  int answer_queue [$];
  longint last_answer = 0;

  int credits_to_dut [8] = '{default: 0};
  bit epoch [8][8];
  logic [9:0] write_count [8][8];
  bit written [8][8];
  bit fence_in_flight [8][8];
  peer_write_t waiting [8][8][$];
  int waiting_tag [8][8][$];
  bit tag_used [8][32];
  int tag_dest [8][32];
  int fence_total [8][32];
  bit fence_epoch [8][32];
  int sent_in_epoch [8][8][2];
  int delivered_in_epoch [8][8][2];
  link_item_t transmit_queue [8][$];
  peer_write_t release_queue [$];
  int release_port [$];
  int next_port = 0;
  bit last_token_epoch [8][8] = '{default: '{default: 0}};

  bit drive_second = 0;
  logic [255:0] drive_half = '0;
  bit garbage_pending = 0;
  int driven_writes = 0;

  function automatic void clear_state();
    inbound.delete();
    outbound_writes.delete();
    outbound_ctl.delete();
    outbound_credits.delete();
    answer_queue.delete();
    release_queue.delete();
    release_port.delete();
    foreach (rx_queue[d]) begin
      rx_queue[d].delete();
      transmit_queue[d].delete();
    end
    foreach (token_held[p, d]) begin
      token_held[p][d] = 0;
      epoch[p][d] = 0;
      write_count[p][d] = 0;
      written[p][d] = 0;
      fence_in_flight[p][d] = 0;
      waiting[p][d].delete();
      waiting_tag[p][d].delete();
      for (int e = 0; e < 2; e++) begin
        rx_count[p][d][e] = 0;
        sent_in_epoch[p][d][e] = 0;
        delivered_in_epoch[p][d][e] = 0;
      end
      captured_stream[p][d] = 0;
      sent_stream[p][d] = 0;
    end
    foreach (tag_used[p, t])
      tag_used[p][t] = 0;
    foreach (credits_to_dut[d]) begin
      credits_to_dut[d] = 0;
      dut_outstanding[d] = 0;
    end
    start_queued = 0;
    start_driven_at = -1;
    ack_driven_at = -1;
    got_start = 0;
    got_ack = 0;
    error_at = -1;
    capture_second = 0;
    drive_second = 0;
    last_dut_answer = -100;
    last_answer = -100;
    peer_link_up = 0;
    dut_link_error = 0;
    captured_writes = 0;
    driven_writes = 0;
    link_rx_writes = 0;
  endfunction

  initial begin
    cycle = 0;
    in_reset = 1;
    clear_state();
    link_rx_data_valid = 0;
    link_rx_data = '0;
    link_rx_hdr_valid = 0;
    link_rx_hdr = '0;
    link_rx_ctl_valid = 0;
    link_rx_ctl = '0;
    link_rx_credit_valid = 0;
    link_rx_credit = '0;
  end

  // link delays

  function automatic void push_inbound(link_item_t item);
    int port;
    int dest;
    if (trace)
      $display("%0t link_tx kind %0d header %h ctl %h credit %0d beat %h", $realtime, item.kind, item.header,
               item.ctl, item.credit, item.half[0][127:0]);
    item.held = 0;
    case (item.kind)
      KIND_WRITE: begin
        port = item.header[53:51];
        dest = item.header[56:54];
        captured_stream[port][dest]++;
        if (hold_from_local[port][dest] >= 0 && captured_stream[port][dest] > hold_from_local[port][dest]) begin
          item.held = 1;
          item.due = cycle + hold_timeout;
        end else if (item.header[50] && hold_flags[port][dest] > 0 && last_token_epoch[port][dest] != item.header[57]) begin
          item.held = 1;
          item.due = cycle + hold_timeout;
        end else begin
          item.due = cycle + random_range(0, link_write_delay_max);
        end
        if (item.header[50] && hold_flags[port][dest] > 0)
          hold_flags[port][dest]--;
      end
      KIND_CTL: item.due = cycle + random_range(0, link_ctl_delay_max);
      default: item.due = cycle + random_range(0, link_credit_delay_max);
    endcase
    inbound.push_back(item);
  endfunction

  function automatic void release_inbound(int port, int dest);
    foreach (inbound[i])
      if (inbound[i].held && inbound[i].header[53:51] == port && inbound[i].header[56:54] == dest) begin
        inbound[i].held = 0;
        inbound[i].due = cycle + random_range(0, link_write_delay_max);
      end
    hold_from_local[port][dest] = -1;
  endfunction

  // a flag is held until the token of the flag after it, which carries the epoch in which the
  // held flag was released; a flag whose successor's token has already passed is not held
  function automatic void release_flags(int port, int dest, bit epoch);
    last_token_epoch[port][dest] = epoch;
    foreach (inbound[i])
      if (inbound[i].held && inbound[i].kind == KIND_WRITE && inbound[i].header[50] && inbound[i].header[57] == epoch &&
          inbound[i].header[53:51] == port && inbound[i].header[56:54] == dest) begin
        inbound[i].held = 0;
        inbound[i].due = cycle + random_range(0, link_write_delay_max);
      end
  endfunction

  function automatic void release_oldest_held();
    foreach (inbound[i])
      if (inbound[i].held) begin
        inbound[i].held = 0;
        inbound[i].due = cycle + random_range(0, link_write_delay_max);
        return;
      end
  endfunction

  function automatic void push_write_out(link_item_t item);
    int port;
    int dest;
    port = item.header[53:51];
    dest = item.header[56:54];
    sent_stream[port][dest]++;
    item.held = 0;
    if (hold_from_peer[port][dest] >= 0 && sent_stream[port][dest] > hold_from_peer[port][dest]) begin
      item.held = 1;
      item.due = cycle + hold_timeout;
    end else begin
      item.due = cycle + random_range(0, link_write_delay_max);
    end
    outbound_writes.push_back(item);
  endfunction

  function automatic void release_outbound(int port, int dest);
    foreach (outbound_writes[i])
      if (outbound_writes[i].held && outbound_writes[i].header[53:51] == port &&
          outbound_writes[i].header[56:54] == dest) begin
        outbound_writes[i].held = 0;
        outbound_writes[i].due = cycle + random_range(0, link_write_delay_max);
      end
    hold_from_peer[port][dest] = -1;
  endfunction

  function automatic void push_ctl_out(logic [39:0] ctl, int delay);
    link_item_t item;
    item.kind = KIND_CTL;
    item.ctl = ctl;
    item.held = ctl[39:38] == CTL_ANSWER && hold_answers_link;
    item.due = item.held ? HOLD_FOREVER : cycle + delay;
    outbound_ctl.push_back(item);
  endfunction

  function automatic void push_credit_out(int dest);
    link_item_t item;
    item.kind = KIND_CREDIT;
    item.credit = 3'(dest);
    item.held = 0;
    item.due = cycle + random_range(0, link_credit_delay_max);
    outbound_credits.push_back(item);
  endfunction

  // fence answers for the bridge under test

  function automatic void check_token(int port, int dest);
    if (token_held[port][dest] && rx_count[port][dest][token_epoch[port][dest]] == token_count[port][dest]) begin
      answer_queue.push_back(port * 32 + int'(token_tag[port][dest]));
      rx_count[port][dest][token_epoch[port][dest]] = 0;
      token_held[port][dest] = 0;
    end
  endfunction

  // fence protocol of the peer's own ports

  function automatic logic [63:0] count_write(int port, int dest, logic [63:0] header);
    header[53:51] = 3'(port);
    header[56:54] = 3'(dest);
    header[57] = epoch[port][dest];
    write_count[port][dest]++;
    written[port][dest] = 1;
    sent_in_epoch[port][dest][epoch[port][dest]]++;
    return header;
  endfunction

  // data and flags released at once wait in a transmit queue of 24 lines a destination, as in
  // the bridge, so that a fence token can leave while its data waits for credits
  function automatic void queue_write(peer_write_t write, logic [63:0] header);
    link_item_t item;
    item.kind = KIND_WRITE;
    item.header = header;
    item.half[0] = {write.data[1], write.data[0]};
    item.half[1] = {write.data[3], write.data[2]};
    transmit_queue[write.dest].push_back(item);
    peer_sent_writes++;
  endfunction

  function automatic void send_write(peer_write_t write, logic [63:0] header);
    link_item_t item;
    item.kind = KIND_WRITE;
    item.header = header;
    item.half[0] = {write.data[1], write.data[0]};
    item.half[1] = {write.data[3], write.data[2]};
    credits_to_dut[write.dest]--;
    push_write_out(item);
    peer_sent_writes++;
  endfunction

  function automatic void send_fence(int port, int dest);
    int tag;
    bit new_epoch;
    tag = waiting_tag[port][dest][0];
    fence_total[port][tag] = sent_in_epoch[port][dest][epoch[port][dest]];
    fence_epoch[port][tag] = epoch[port][dest];
    push_ctl_out({CTL_TOKEN, 16'b0, write_count[port][dest], epoch[port][dest], 5'(tag), 3'(dest), 3'(port)},
                 random_range(0, link_ctl_delay_max));
    fence_in_flight[port][dest] = 1;
    new_epoch = !epoch[port][dest];
    epoch[port][dest] = new_epoch;
    write_count[port][dest] = 0;
    written[port][dest] = 0;
    sent_in_epoch[port][dest][new_epoch] = 0;
    delivered_in_epoch[port][dest][new_epoch] = 0;
  endfunction

  function automatic void release_flag(int port, int tag);
    int dest;
    peer_write_t flag;
    dest = tag_dest[port][tag];
    if (waiting[port][dest].size() == 0 || waiting_tag[port][dest][0] != tag) begin
      model.fail($sformatf("answer for port %0d tag %0d does not match the fence of destination %0d", port, tag,
                           dest));
      return;
    end
    flag = waiting[port][dest].pop_front();
    void'(waiting_tag[port][dest].pop_front());
    tag_used[port][tag] = 0;
    fence_in_flight[port][dest] = 0;
    flag.header = count_write(port, dest, flag.header);
    release_queue.push_back(flag);
    release_port.push_back(port);
    if (waiting[port][dest].size() > 0)
      send_fence(port, dest);
  endfunction

  function automatic bit accept_source(int port);
    peer_write_t write;
    logic [63:0] header;
    int dest;
    int tag;
    write = peer_source[port][0];
    dest = write.dest;
    header = write.header;
    if (!header[50] || (!written[port][dest] && !fence_in_flight[port][dest] && waiting[port][dest].size() == 0)) begin
      if (transmit_queue[dest].size() >= 24)
        return 0;
      void'(peer_source[port].pop_front());
      void'(model.accept_remote(port, dest, {10'b0, 3'(port), header[50:0]}, write.data));
      header = count_write(port, dest, header);
      queue_write(write, header);
      return 1;
    end
    tag = -1;
    for (int t = 0; t < 32; t++)
      if (!tag_used[port][t] && tag < 0)
        tag = t;
    if (tag < 0)
      return 0;
    void'(peer_source[port].pop_front());
    void'(model.accept_remote(port, dest, {10'b0, 3'(port), header[50:0]}, write.data));
    tag_used[port][tag] = 1;
    tag_dest[port][tag] = dest;
    waiting[port][dest].push_back(write);
    waiting_tag[port][dest].push_back(tag);
    if (!fence_in_flight[port][dest])
      send_fence(port, dest);
    return 1;
  endfunction

  // messages from the bridge under test

  function automatic void process_inbound(link_item_t item);
    int port;
    int dest;
    int tag;
    int beats;
    bit item_epoch;
    logic [127:0] beat [4];
    if (trace)
      $display("%0t peer takes kind %0d header %h ctl %h credit %0d", $realtime, item.kind, item.header, item.ctl,
               item.credit);
    case (item.kind)
      KIND_WRITE: begin
        port = item.header[53:51];
        dest = item.header[56:54];
        item_epoch = item.header[57];
        if (!got_start)
          model.fail("a write from the bridge reached the peer before the bridge's start");
        if (item.header[63:58] !== 0)
          model.fail($sformatf("link header %h has bits 63:58 set", item.header));
        beats = item.header[50] ? 1 : int'(item.header[49:48]) + 1;
        beat[0] = item.half[0][127:0];
        beat[1] = item.half[0][255:128];
        beat[2] = item.half[1][127:0];
        beat[3] = item.half[1][255:128];
        for (int k = beats; k < 4; k++)
          if (beat[k] !== 0)
            model.fail($sformatf("link write %0d carries data in unused beat %0d", beat[0][31:0], k));
        rx_count[port][dest][item_epoch]++;
        rx_queue[dest].push_back(item);
        check_token(port, dest);
      end
      KIND_CTL: begin
        case (item.ctl[39:38])
          CTL_START: begin
            if (got_start)
              model.fail("the bridge sent a second start");
            if (item.ctl[37:0] !== 0)
              model.fail($sformatf("start message %h has fields set", item.ctl));
            got_start = 1;
            push_ctl_out({CTL_ACK, 38'b0}, peer_ack_link_delay);
          end
          CTL_ACK: begin
            if (got_ack)
              model.fail("the bridge sent a second start acknowledge");
            if (start_driven_at < 0)
              model.fail("the bridge acknowledged a start that the peer never sent");
            got_ack = 1;
          end
          CTL_TOKEN: begin
            port = item.ctl[2:0];
            dest = item.ctl[5:3];
            if (item.ctl[37:22] !== 0)
              model.fail($sformatf("fence token %h has unused bits set", item.ctl));
            if (!got_start)
              model.fail("a fence token reached the peer before the bridge's start");
            if (token_held[port][dest])
              model.fail($sformatf("second fence in flight from port %0d to destination %0d", port, dest));
            if (model.waiting_flags(0, port, dest) == 0)
              model.fail($sformatf("fence token from port %0d to destination %0d with no flag waiting", port, dest));
            token_held[port][dest] = 1;
            token_tag[port][dest] = item.ctl[10:6];
            token_epoch[port][dest] = item.ctl[11];
            token_count[port][dest] = item.ctl[21:12];
            tokens_received++;
            check_token(port, dest);
          end
          CTL_ANSWER: begin
            port = item.ctl[2:0];
            tag = item.ctl[7:3];
            if (item.ctl[37:8] !== 0)
              model.fail($sformatf("fence answer %h has unused bits set", item.ctl));
            if (!tag_used[port][tag]) begin
              model.fail($sformatf("fence answer for port %0d tag %0d, which has no fence", port, tag));
            end else begin
              dest = tag_dest[port][tag];
              if (delivered_in_epoch[port][dest][fence_epoch[port][tag]] < fence_total[port][tag])
                model.fail($sformatf("fence of peer port %0d to destination %0d answered after %0d of its %0d writes",
                                     port, dest, delivered_in_epoch[port][dest][fence_epoch[port][tag]],
                                     fence_total[port][tag]));
              release_flag(port, tag);
            end
          end
        endcase
      end
      default: begin
        dest = item.credit;
        credits_to_dut[dest]++;
        if (credits_to_dut[dest] > CREDITS)
          model.fail($sformatf("the bridge returned more than %0d credits for destination %0d", CREDITS, dest));
      end
    endcase
  endfunction

  function automatic void capture();
    link_item_t item;
    bit allowed;
    int dest;
    allowed = start_driven_at >= 0 && ack_driven_at >= 0 && cycle > start_driven_at + 1 && cycle > ack_driven_at + 1;

    if (error_at >= 0 && cycle > error_at + ERROR_GRACE &&
        (link_tx_data_valid || link_tx_hdr_valid || link_tx_ctl_valid || link_tx_credit_valid))
      model.fail("the bridge still sends on the link after a link error");

    if (capture_second) begin
      capture_second = 0;
      if (!link_tx_data_valid || link_tx_hdr_valid)
        model.fail("link_tx write without its second half-line");
      capture_item.half[1] = link_tx_data;
      push_inbound(capture_item);
    end else if (link_tx_hdr_valid) begin
      if (!link_tx_data_valid)
        model.fail("link_tx_hdr_valid without link_tx_data_valid");
      if (!allowed)
        model.fail("the bridge sent a write before the start exchange finished");
      capture_item.kind = KIND_WRITE;
      capture_item.header = link_tx_hdr;
      capture_item.half[0] = link_tx_data;
      capture_second = 1;
      dest = link_tx_hdr[56:54];
      if (dut_outstanding[dest] >= CREDITS)
        model.fail($sformatf("the bridge sent a write to destination %0d without a credit", dest));
      dut_outstanding[dest]++;
      captured_writes++;
      if (captured_writes == tx_measure_from)
        tx_start_cycle = cycle;
      if (tx_measure_from >= 0 && captured_writes == tx_measure_from + 1000)
        tx_end_cycle = cycle;
    end else if (link_tx_data_valid) begin
      model.fail("link_tx_data_valid without a header");
    end

    if (link_tx_ctl_valid) begin
      item.kind = KIND_CTL;
      item.ctl = link_tx_ctl;
      if (link_tx_ctl[39:38] != CTL_START && link_tx_ctl[39:38] != CTL_ACK && !allowed)
        model.fail($sformatf("the bridge sent control message %h before the start exchange finished", link_tx_ctl));
      if (link_tx_ctl[39:38] == CTL_START &&
          (cycle - release_cycle < START_WAIT || cycle - release_cycle > START_WAIT + START_LATE))
        model.fail($sformatf("the bridge sent its start %0d cycles after core_rst_n rose", cycle - release_cycle));
      if (link_tx_ctl[39:38] == CTL_ANSWER) begin
        if (cycle - last_dut_answer < 2)
          model.fail("the bridge sent two fence answers in consecutive cycles");
        last_dut_answer = cycle;
      end
      if (link_tx_ctl[39:38] == CTL_TOKEN && hold_from_local[link_tx_ctl[2:0]][link_tx_ctl[5:3]] >= 0)
        release_inbound(link_tx_ctl[2:0], link_tx_ctl[5:3]);
      if (link_tx_ctl[39:38] == CTL_TOKEN)
        release_flags(link_tx_ctl[2:0], link_tx_ctl[5:3], link_tx_ctl[11]);
      push_inbound(item);
    end

    if (link_tx_credit_valid) begin
      if (!allowed)
        model.fail("the bridge returned a credit before the start exchange finished");
      item.kind = KIND_CREDIT;
      item.credit = link_tx_credit;
      push_inbound(item);
    end
  endfunction

  // peer's devices

  function automatic void drain();
    link_item_t item;
    logic [127:0] beat [4];
    for (int d = 0; d < 8; d++) begin
      if (rx_queue[d].size() > 0 && chance(peer_drain_percent[d])) begin
        item = rx_queue[d].pop_front();
        beat[0] = item.half[0][127:0];
        beat[1] = item.half[0][255:128];
        beat[2] = item.half[1][127:0];
        beat[3] = item.half[1][255:128];
        model.deliver(0, d, item.header, beat);
        push_credit_out(d);
      end
    end
  endfunction

  function automatic int pick_due(ref link_item_t items [$], input bit link_only);
    int chosen;
    int seen;
    chosen = -1;
    seen = 0;
    foreach (items[i]) begin
      if (items[i].due <= cycle && (!link_only || items[i].ctl[39:38] == CTL_START || items[i].ctl[39:38] == CTL_ACK)) begin
        seen++;
        if (random_range(1, seen) == 1)
          chosen = i;
      end
    end
    return chosen;
  endfunction

  always @(posedge core_clk) begin
    link_item_t item;
    int index;
    cycle++;
    core_cycle = cycle;

    if (!core_rst_n) begin
      if (!in_reset)
        clear_state();
      in_reset = 1;
      link_rx_data_valid <= 0;
      link_rx_hdr_valid <= 0;
      link_rx_ctl_valid <= 0;
      link_rx_credit_valid <= 0;
      link_rx_data <= '0;
      link_rx_hdr <= '0;
      link_rx_ctl <= '0;
      link_rx_credit <= '0;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        release_cycle = cycle;
        start_at = cycle + START_WAIT + peer_release_skew;
        garbage_pending = peer_garbage_after_reset;
        peer_garbage_after_reset = 0;
      end

      capture();

      if (release_held_every > 0 && cycle % release_held_every == 0)
        release_oldest_held();

      for (int n = inbound.size(); n > 0; n--) begin
        index = -1;
        for (int i = 0; i < inbound.size(); i++)
          if (inbound[i].due <= cycle && (index < 0 || random_range(0, 3) == 0))
            index = i;
        if (index < 0)
          break;
        item = inbound[index];
        inbound.delete(index);
        process_inbound(item);
      end

      drain();

      if (answer_queue.size() > 0 && !peer_hold_answers && cycle - last_answer >= 2) begin
        index = answer_queue.pop_front();
        push_ctl_out({CTL_ANSWER, 30'b0, 5'(index % 32), 3'(index / 32)}, random_range(0, link_ctl_delay_max));
        last_answer = cycle;
        answers_sent++;
      end

      if (!hold_answers_link)
        foreach (outbound_ctl[i])
          if (outbound_ctl[i].held) begin
            outbound_ctl[i].held = 0;
            outbound_ctl[i].due = cycle;
          end

      if (!start_queued && cycle >= start_at) begin
        start_queued = 1;
        push_ctl_out({CTL_START, 38'b0}, peer_start_link_delay);
      end
      if (peer_late_start) begin
        peer_late_start = 0;
        push_ctl_out({CTL_START, 38'b0}, 0);
      end
      if (peer_late_ack) begin
        peer_late_ack = 0;
        push_ctl_out({CTL_ACK, 38'b0}, 0);
      end

      if (got_start && got_ack && !peer_link_up)
        foreach (credits_to_dut[d])
          credits_to_dut[d] = CREDITS;
      peer_link_up = got_start && got_ack;
      if (peer_link_up && !peer_stop_sources) begin
        if (release_queue.size() > 0 && credits_to_dut[release_queue[0].dest] > 0) begin
          logic [63:0] header;
          header = release_queue[0].header;
          send_write(release_queue[0], header);
          void'(release_queue.pop_front());
          void'(release_port.pop_front());
        end
        for (int d = 0; d < 8; d++)
          if (transmit_queue[d].size() > 0 && credits_to_dut[d] > 0 && outbound_writes.size() < 64) begin
            credits_to_dut[d]--;
            push_write_out(transmit_queue[d].pop_front());
          end
        for (int n = 0; n < 8; n++) begin
          int port;
          port = (next_port + n) % 8;
          if (peer_source[port].size() > 0)
            if (accept_source(port)) begin
              next_port = port + 1;
              break;
            end
        end
      end

      link_rx_data_valid <= 0;
      link_rx_hdr_valid <= 0;
      link_rx_ctl_valid <= 0;
      link_rx_credit_valid <= 0;
      link_rx_data <= '0;
      link_rx_hdr <= '0;
      link_rx_ctl <= '0;
      link_rx_credit <= '0;

      if (garbage_pending) begin
        garbage_pending = 0;
        link_rx_hdr_valid <= 1;
        link_rx_hdr <= {6'b0, 1'b0, 3'd5, 3'd2, 3'b0, 48'h0300_0000_0000};
        link_rx_data_valid <= 1;
        link_rx_data <= {224'h0, 32'hFFFF_FF01};
        drive_second = 1;
        drive_half = '0;
        link_rx_ctl_valid <= 1;
        link_rx_ctl <= {CTL_TOKEN, 16'b0, 10'd0, 1'b0, 5'd7, 3'd5, 3'd2};
        link_rx_credit_valid <= 1;
        link_rx_credit <= 3'd5;
      end else begin
        if (drive_second) begin
          drive_second = 0;
          link_rx_data_valid <= 1;
          link_rx_data <= drive_half;
        end else begin
          index = pick_due(outbound_writes, 0);
          if (index >= 0 && peer_link_up) begin
            item = outbound_writes[index];
            outbound_writes.delete(index);
            link_rx_hdr_valid <= 1;
            link_rx_hdr <= item.header;
            if (trace)
              $display("%0t link_rx write header %h beat %h", $realtime, item.header, item.half[0][127:0]);
            link_rx_data_valid <= 1;
            link_rx_data <= item.half[0];
            drive_second = 1;
            drive_half = item.half[1];
            delivered_in_epoch[item.header[53:51]][item.header[56:54]][item.header[57]]++;
            driven_writes++;
            link_rx_writes++;
          end
        end

        index = pick_due(outbound_ctl, !peer_link_up);
        if (index >= 0) begin
          item = outbound_ctl[index];
          outbound_ctl.delete(index);
          link_rx_ctl_valid <= 1;
          link_rx_ctl <= item.ctl;
          if (trace)
            $display("%0t link_rx ctl %h", $realtime, item.ctl);
          case (item.ctl[39:38])
            CTL_START: begin
              if (start_driven_at >= 0) begin
                error_at = cycle;
                dut_link_error = 1;
              end else begin
                start_driven_at = cycle;
              end
            end
            CTL_ACK: begin
              if (ack_driven_at >= 0) begin
                error_at = cycle;
                dut_link_error = 1;
              end else begin
                ack_driven_at = cycle;
              end
            end
            CTL_TOKEN: begin
              if (hold_from_peer[item.ctl[2:0]][item.ctl[5:3]] >= 0)
                release_outbound(item.ctl[2:0], item.ctl[5:3]);
            end
            default: ;
          endcase
        end

        if (peer_link_up) begin
          index = pick_due(outbound_credits, 0);
          if (index >= 0) begin
            item = outbound_credits[index];
            outbound_credits.delete(index);
            link_rx_credit_valid <= 1;
            link_rx_credit <= item.credit;
            if (trace)
              $display("%0t link_rx credit %0d", $realtime, item.credit);
            dut_outstanding[item.credit]--;
            if (dut_outstanding[item.credit] < 0)
              model.fail($sformatf("peer returned a credit for destination %0d that was never used", item.credit));
          end
        end
      end
    end

    dut_link_inputs_up = start_driven_at >= 0 && ack_driven_at >= 0 && cycle > start_driven_at + 4 &&
                         cycle > ack_driven_at + 4;
    peer_waiting_flags = release_queue.size();
    peer_held_tokens = 0;
    peer_queued_lines = 0;
    link_items = 0;
    foreach (token_held[p, d]) begin
      peer_waiting_flags += waiting[p][d].size();
      peer_held_tokens += token_held[p][d];
    end
    foreach (rx_queue[d]) begin
      peer_queued_lines += rx_queue[d].size();
      link_items += transmit_queue[d].size();
    end
    link_items += inbound.size() + outbound_writes.size() + outbound_ctl.size() + outbound_credits.size() +
                 answer_queue.size() + int'(drive_second) + int'(capture_second);
  end

endmodule
