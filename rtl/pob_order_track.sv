module pob_order_track (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        tok_valid,
  input  logic [4:0]  tok_tag,

  input  logic        tx_flag_credit,
  output logic        tx_flag_token_valid,
  output logic [21:0] tx_flag_token,

  input  logic        decide_valid,
  input  logic        decide_flag,
  input  logic        decide_hit,
  input  logic [2:0]  decide_dest,
  input  logic [7:0]  decide_dest_select,
  output logic        decide_done,
  output logic        decide_queue,
  output logic        decide_epoch,
  output logic        count_hit,
  output logic        count_miss,

  input  logic        free_valid,
  input  logic [4:0]  free_tag,
  output logic        allocate,
  output logic        link_valid,
  output logic [4:0]  link_tag,
  output logic [4:0]  link_next,

  output logic [4:0]  answer_tag,
  input  logic [4:0]  answer_next,
  output logic        release_entry,

  output logic        flag_valid,
  output logic [4:0]  flag_tag,
  output logic [2:0]  flag_dest,
  output logic        flag_epoch,

  output logic [7:0]  fence_active
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] FLIGHT = 2'd2;

  logic       answer_valid;
  logic       credit_in;
  logic       reset_q;
  logic [2:0] credit;

  logic       epoch [8];
  logic [9:0] count [8];
  logic       written [8];
  logic [1:0] fence [8];
  logic [4:0] head [8];
  logic [4:0] tail [8];

  logic [7:0] pending;
  logic       token_fire;
  logic [2:0] token_dest;
  logic [2:0] token_turn;
  logic [7:0] token_select;

  logic [7:0] answer_select;
  logic [2:0] answer_dest;
  logic       answer_epoch;

  logic       epoch_after [8];
  logic [9:0] count_plus_one [8];
  logic [9:0] count_plus_two [8];
  logic [9:0] count_next [8];
  logic       written_after [8];
  logic [1:0] fence_after [8];
  logic [4:0] head_after [8];

  logic [7:0] decide_select;
  logic [7:0] at_once;
  logic       flag_at_once;
  logic       held;
  logic [7:0] counted;
  logic [7:0] appended;
  logic [7:0] started;

  // input registers
  // these take no reset, because an answer finds no fence in flight in reset
  // or in the cycle after it, and a credit is masked with the reset delayed
  // by a cycle
  always_ff @(posedge clock) begin
    answer_valid <= tok_valid;
    answer_tag <= tok_tag;
    credit_in <= tx_flag_credit;
    reset_q <= reset_n;
  end

  // token slot
  // a token never leaves while a released flag is in its read stage, so the
  // two never meet on the flag lane
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      pending[d] = fence[d] == PENDING;
    end
  end

  // the choice starts at a turn that moves past each destination served,
  // because a fixed order lets a destination with quick answers pass over a
  // higher one without bound
  always_comb begin
    token_dest = token_turn;
    for (int i = 7; i >= 0; i--) begin
      if (pending[token_turn + 3'(i)]) begin
        token_dest = token_turn + 3'(i);
      end
    end
  end

  assign token_fire = credit != 3'd0 && |pending && !flag_valid;

  // answer compare
  always_comb begin
    answer_dest = '0;
    answer_epoch = 1'b0;
    for (int d = 0; d < 8; d++) begin
      token_select[d] = token_fire && token_dest == 3'(d);
      answer_select[d] = answer_valid && fence[d] == FLIGHT && head[d] == answer_tag;
      if (answer_select[d]) begin
        answer_dest = 3'(d);
      end
      answer_epoch = answer_epoch || (answer_select[d] && epoch[d]);
    end
  end

  assign release_entry = |answer_select;

  // state after the token and the answer
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      epoch_after[d] = epoch[d] ^ token_select[d];
      written_after[d] = answer_select[d] || (written[d] && !token_select[d]);
      head_after[d] = answer_select[d] ? answer_next : head[d];
      if (token_select[d]) begin
        fence_after[d] = FLIGHT;
      end else if (answer_select[d]) begin
        fence_after[d] = (head[d] == tail[d]) ? IDLE : PENDING;
      end else begin
        fence_after[d] = fence[d];
      end
    end
  end

  // decision
  // the test reads the registers alone to keep it off the answer path, which
  // is exact because a token or an answer needs a fence pending or in flight,
  // and such a destination never releases a flag at once
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      decide_select[d] = decide_valid && decide_dest_select[d];
      at_once[d] = !written[d] && fence[d] == IDLE;
    end
  end

  assign flag_at_once = |(decide_select & at_once);
  assign held = decide_valid && decide_hit && decide_flag && !flag_at_once;
  assign decide_done = decide_valid && (!held || free_valid);
  assign decide_queue = decide_valid && decide_hit && (!decide_flag || flag_at_once);
  assign decide_epoch = epoch_after[decide_dest];
  assign allocate = held && free_valid;
  assign count_hit = decide_done && decide_hit;
  assign count_miss = decide_valid && !decide_hit;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      counted[d] = decide_select[d] && (!decide_flag || at_once[d]);
      count_plus_one[d] = count[d] + 10'd1;
      count_plus_two[d] = count[d] + 10'd2;
      if (token_select[d]) begin
        count_next[d] = 10'(counted[d]);
      end else if (answer_select[d] && counted[d]) begin
        count_next[d] = count_plus_two[d];
      end else if (answer_select[d] || counted[d]) begin
        count_next[d] = count_plus_one[d];
      end else begin
        count_next[d] = count[d];
      end
      appended[d] = decide_select[d] && decide_flag && !at_once[d] && free_valid;
      started[d] = appended[d] && (fence[d] == IDLE || (answer_select[d] && head[d] == tail[d]));
    end
  end

  always_comb begin
    link_valid = 1'b0;
    for (int d = 0; d < 8; d++) begin
      link_valid = link_valid || (appended[d] && !started[d]);
    end
  end

  assign link_tag = tail[decide_dest];
  assign link_next = free_tag;

  // ordering state
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int d = 0; d < 8; d++) begin
        epoch[d] <= 1'b0;
        count[d] <= '0;
        written[d] <= 1'b0;
        fence[d] <= IDLE;
        head[d] <= '0;
        tail[d] <= '0;
      end
    end else begin
      for (int d = 0; d < 8; d++) begin
        epoch[d] <= epoch_after[d];
        count[d] <= count_next[d];
        written[d] <= written_after[d] || counted[d];
        fence[d] <= started[d] ? PENDING : fence_after[d];
        head[d] <= started[d] ? free_tag : head_after[d];
        if (appended[d]) begin
          tail[d] <= free_tag;
        end
      end
    end
  end

  // token credits and token register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credit <= '0;
      token_turn <= '0;
      tx_flag_token_valid <= 1'b0;
    end else begin
      credit <= credit + 3'(credit_in && reset_q) - 3'(token_fire);
      if (token_fire) begin
        token_turn <= token_dest + 3'd1;
      end
      tx_flag_token_valid <= token_fire;
    end
  end

  always_ff @(posedge clock) begin
    tx_flag_token <= token_fire ? {count[token_dest], epoch[token_dest], head[token_dest], token_dest, 3'd0} : '0;
  end

  // release register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      flag_valid <= 1'b0;
      flag_tag <= '0;
      flag_dest <= '0;
      flag_epoch <= 1'b0;
    end else begin
      flag_valid <= release_entry;
      flag_tag <= answer_tag;
      flag_dest <= answer_dest;
      flag_epoch <= answer_epoch;
    end
  end

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      fence_active[d] = fence[d] != IDLE;
    end
  end

endmodule
