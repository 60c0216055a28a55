module pob_fence_unit (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              ctl_in_valid,
  // verilator lint_off UNUSEDSIGNAL
  // message bits 37:22 are zero in every message and ignored
  input  logic [39:0]       ctl_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              write_valid,
  input  logic [2:0]        write_source,
  input  logic [2:0]        write_dest,
  input  logic              write_epoch,

  output logic              ctl_out_valid,
  output logic [39:0]       ctl_out,

  input  logic [7:0]        port_token_valid,
  input  logic [7:0][21:0]  port_token,
  output logic [7:0]        port_flag_credit,
  input  logic [7:0]        port_flag_valid,
  output logic [7:0]        port_tok_valid,
  output logic [4:0]        port_tok_tag,

  output logic              accept,
  output logic              send,
  output logic              link_error,
  output logic [4:0]        link_status
);

  localparam logic [1:0] MSG_START = 2'b00;
  localparam logic [1:0] MSG_ACK = 2'b01;
  localparam logic [1:0] MSG_TOKEN = 2'b10;
  localparam logic [1:0] MSG_ANSWER = 2'b11;

  function automatic logic [7:0] lowest_set8(input logic [7:0] vector);
    return vector & (~vector + 8'd1);
  endfunction

  function automatic logic [63:0] lowest_set64(input logic [63:0] vector);
    return vector & (~vector + 64'd1);
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        index = index | i[2:0];
      end
    end
    return index;
  endfunction

  // link start state
  logic [8:0]  start_timer;
  logic        start_sent;
  logic        peer_start;
  logic        ack_sent;
  logic        ack_received;
  logic        link_up;
  logic        start_send;
  logic        ack_send;

  // received control messages
  logic [1:0]  kind;
  logic        start_in;
  logic        ack_in;
  logic        token_in;
  logic        answer_in;
  logic [5:0]  token_key;

  // write counters and held tokens, indexed by remote port * 8 + local destination
  logic        event_valid;
  logic [5:0]  event_key;
  logic        event_epoch;
  logic [9:0]  count [64][2];
  logic [63:0] token_valid;
  logic [63:0] token_matched;
  logic [4:0]  token_tag [64];
  logic        token_epoch [64];
  logic [9:0]  token_count [64];
  logic [63:0] match;

  // answers to the peer
  logic [63:0] answer_masked;
  logic [63:0] answer_pick;
  logic [63:0] answer_mask;
  logic        answer_load;
  logic        answer_chosen;
  logic [63:0] answer_choice;
  logic        answer_move;
  logic [2:0]  answer_choice_port;
  logic [4:0]  answer_choice_tag;
  logic        answer_full;
  logic [2:0]  answer_port;
  logic [4:0]  answer_tag;
  logic        answer_gap;
  logic        answer_send;

  // tokens from the partitions
  logic [18:0] token_entry [8][2];
  logic [7:0]  token_write_index;
  logic [7:0]  token_read_index;
  logic [1:0]  token_fill [8];
  logic [1:0]  credit_owed [8];
  logic [7:0]  paying;
  logic [7:0]  token_ready;
  logic [7:0]  token_masked;
  logic [7:0]  token_pick;
  logic [7:0]  token_mask;
  logic [2:0]  token_port;
  logic [18:0] token_head;
  logic        token_send;

  // answers to the partitions
  logic [7:0]  return_entry [64];
  logic [5:0]  return_write;
  logic [5:0]  return_read;
  logic [6:0]  return_fill;
  logic        return_pop;
  logic        return_gap;

  assign link_up = peer_start & ack_received;
  assign accept = peer_start & ~link_error;
  assign send = link_up & ~link_error;
  assign link_status = {link_error, link_up, ack_received, peer_start, start_sent};

  // control lane decode
  assign kind = ctl_in[39:38];
  assign start_in = ctl_in_valid && !link_error && kind == MSG_START;
  assign ack_in = ctl_in_valid && !link_error && kind == MSG_ACK;
  assign token_in = ctl_in_valid && accept && kind == MSG_TOKEN;
  assign answer_in = ctl_in_valid && accept && kind == MSG_ANSWER;
  assign token_key = {ctl_in[2:0], ctl_in[5:3]};

  // start exchange
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_timer <= '0;
      start_sent <= 1'b0;
      peer_start <= 1'b0;
      ack_sent <= 1'b0;
      ack_received <= 1'b0;
      link_error <= 1'b0;
    end else begin
      if (!start_timer[8]) begin
        start_timer <= start_timer + 9'd1;
      end
      if (start_send) begin
        start_sent <= 1'b1;
      end
      if (ack_send) begin
        ack_sent <= 1'b1;
      end
      if (start_in) begin
        peer_start <= 1'b1;
      end
      if (ack_in) begin
        ack_received <= 1'b1;
      end
      if ((start_in && peer_start) || (ack_in && ack_received)) begin
        link_error <= 1'b1;
      end
    end
  end

  // write events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_key <= {write_source, write_dest};
    event_epoch <= write_epoch;
  end

  // a count that reaches its token's count answers the token and restarts
  // from zero; the next epoch of the same key cannot start before the answer
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      match[k] = token_valid[k] && !token_matched[k] && count[k][token_epoch[k]] == token_count[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 64; k++) begin
        count[k][0] <= '0;
        count[k][1] <= '0;
      end
      token_valid <= '0;
      token_matched <= '0;
    end else begin
      for (int k = 0; k < 64; k++) begin
        for (int e = 0; e < 2; e++) begin
          logic increment;
          increment = event_valid && event_key == k[5:0] && event_epoch == e[0];
          if (match[k] && token_epoch[k] == e[0]) begin
            count[k][e] <= {9'd0, increment};
          end else begin
            count[k][e] <= count[k][e] + {9'd0, increment};
          end
        end
        if (token_in && token_key == k[5:0]) begin
          token_valid[k] <= 1'b1;
        end else if (answer_load && answer_pick[k]) begin
          token_valid[k] <= 1'b0;
        end
        if (match[k]) begin
          token_matched[k] <= 1'b1;
        end else if (answer_load && answer_pick[k]) begin
          token_matched[k] <= 1'b0;
        end
      end
    end
  end

  // token fields, one clock gate a slot
  for (genvar k = 0; k < 64; k++) begin : g_slot
    logic       slot_clk;
    logic [4:0] tag;
    logic       epoch;
    logic [9:0] needed;

    pob_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (token_in && token_key == k),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag <= ctl_in[10:6];
      epoch <= ctl_in[11];
      needed <= ctl_in[21:12];
    end

    assign token_tag[k] = tag;
    assign token_epoch[k] = epoch;
    assign token_count[k] = needed;
  end

  // answer choice, round robin over the keys, then the tag read a cycle later
  always_comb begin
    answer_masked = token_matched & answer_mask;
    answer_pick = (answer_masked != '0) ? lowest_set64(answer_masked) : lowest_set64(token_matched);
    answer_move = answer_chosen && (!answer_full || answer_send);
    answer_load = (!answer_chosen || answer_move) && token_matched != '0;
    answer_choice_port = '0;
    answer_choice_tag = '0;
    for (int k = 0; k < 64; k++) begin
      if (answer_choice[k]) begin
        answer_choice_port = answer_choice_port | k[5:3];
        answer_choice_tag = answer_choice_tag | token_tag[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_chosen <= 1'b0;
      answer_full <= 1'b0;
      answer_gap <= 1'b0;
      answer_mask <= '1;
    end else begin
      if (answer_load) begin
        answer_chosen <= 1'b1;
      end else if (answer_move) begin
        answer_chosen <= 1'b0;
      end
      if (answer_move) begin
        answer_full <= 1'b1;
        answer_mask <= ~((answer_choice << 1) - 64'd1);
      end else if (answer_send) begin
        answer_full <= 1'b0;
      end
      answer_gap <= answer_send;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_load) begin
      answer_choice <= answer_pick;
    end
    if (answer_move) begin
      answer_port <= answer_choice_port;
      answer_tag <= answer_choice_tag;
    end
  end

  // token buffers, two a partition
  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (port_token_valid[n]) begin
        token_entry[n][token_write_index[n]] <= port_token[n][21:3];
      end
    end
  end

  // the partitions leave reset a few cycles after the top, so credits are
  // first paid once the start is due, long after every partition is running
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      token_ready[n] = token_fill[n] != '0;
      paying[n] = start_timer[8] && credit_owed[n] != '0;
    end
    token_masked = token_ready & token_mask;
    token_pick = (token_masked != '0) ? lowest_set8(token_masked) : lowest_set8(token_ready);
    token_port = encode8(token_pick);
    token_head = token_entry[token_port][token_read_index[token_port]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_write_index <= '0;
      token_read_index <= '0;
      token_mask <= '1;
      port_flag_credit <= '0;
      for (int n = 0; n < 8; n++) begin
        token_fill[n] <= '0;
        credit_owed[n] <= 2'd2;
      end
    end else begin
      if (token_send) begin
        token_mask <= ~((token_pick << 1) - 8'd1);
      end
      for (int n = 0; n < 8; n++) begin
        logic taken;
        taken = token_send && token_pick[n];
        if (port_token_valid[n]) begin
          token_write_index[n] <= ~token_write_index[n];
        end
        if (taken) begin
          token_read_index[n] <= ~token_read_index[n];
        end
        token_fill[n] <= token_fill[n] + {1'b0, port_token_valid[n]} - {1'b0, taken};
        port_flag_credit[n] <= paying[n];
        credit_owed[n] <= credit_owed[n] + {1'b0, taken} - {1'b0, paying[n]};
      end
    end
  end

  // control lane, one message a cycle: start, acknowledge, answer, token
  always_comb begin
    start_send = start_timer[8] && !start_sent && !link_error;
    ack_send = peer_start && start_sent && !ack_sent && !link_error;
    answer_send = answer_full && send && !answer_gap && !start_send && !ack_send;
    token_send = token_ready != '0 && send && !start_send && !ack_send && !answer_send;
    ctl_out_valid = start_send | ack_send | answer_send | token_send;
    ctl_out = '0;
    if (start_send) begin
      ctl_out[39:38] = MSG_START;
    end else if (ack_send) begin
      ctl_out[39:38] = MSG_ACK;
    end else if (answer_send) begin
      ctl_out[39:38] = MSG_ANSWER;
      ctl_out[7:0] = {answer_tag, answer_port};
    end else if (token_send) begin
      ctl_out[39:38] = MSG_TOKEN;
      ctl_out[21:0] = {token_head, token_port};
    end
  end

  // returned answers, one every two cycles to the partitions
  for (genvar k = 0; k < 64; k++) begin : g_return
    logic       entry_clk;
    logic [7:0] entry;

    pob_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (answer_in && return_write == k),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {ctl_in[2:0], ctl_in[7:3]};
    end

    assign return_entry[k] = entry;
  end

  assign return_pop = return_fill != '0 && !return_gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_write <= '0;
      return_read <= '0;
      return_fill <= '0;
      return_gap <= 1'b0;
      port_tok_valid <= '0;
    end else begin
      if (answer_in) begin
        return_write <= return_write + 6'd1;
      end
      if (return_pop) begin
        return_read <= return_read + 6'd1;
      end
      return_fill <= return_fill + {6'd0, answer_in} - {6'd0, return_pop};
      return_gap <= return_pop;
      for (int n = 0; n < 8; n++) begin
        port_tok_valid[n] <= return_pop && return_entry[return_read][7:5] == n[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_pop) begin
      port_tok_tag <= return_entry[return_read][4:0];
    end
  end

  // flag within four cycles of each answer, no lost token or answer
  logic [3:0] flag_wait [8];
  logic [3:0] flag_left [8];

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      flag_left[n] = flag_wait[n];
      if (port_flag_valid[n]) begin
        if (flag_wait[n][3]) begin
          flag_left[n][3] = 1'b0;
        end else if (flag_wait[n][2]) begin
          flag_left[n][2] = 1'b0;
        end else if (flag_wait[n][1]) begin
          flag_left[n][1] = 1'b0;
        end else begin
          flag_left[n][0] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 8; n++) begin
        flag_wait[n] <= '0;
      end
    end else begin
      for (int n = 0; n < 8; n++) begin
        flag_wait[n] <= {flag_left[n][2:0], port_tok_valid[n]};
      end
    end
  end

`ifndef SYNTHESIS
  // checks start once reset has been low for 16 cycles in a row. The reset
  // synchronizer and distribution stages start random and can fake a reset
  // of up to five cycles. The qualifiers start cleared, being simulation
  // variables.
  int reset_cycles = 0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= 0;
    end else if (reset_cycles < 16) begin
      reset_cycles <= reset_cycles + 1;
    end
    if (reset_cycles == 16) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      for (int n = 0; n < 8; n++) begin
        assert (!flag_left[n][3])
          else $error("partition %0d released no flag within four cycles of an answer", n);
        assert (!(port_token_valid[n] && token_fill[n] == 2'd2 && !(token_send && token_pick[n])))
          else $error("token buffer %0d overflow", n);
      end
      assert (!(token_in && token_valid[token_key]))
        else $error("second token held for port %0d destination %0d", token_key[5:3], token_key[2:0]);
      assert (!(answer_in && return_fill == 7'd64 && !return_pop))
        else $error("returned answer queue overflow");
    end
  end
`endif

endmodule
