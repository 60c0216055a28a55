module pob_port_tx (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         fifo_active,
  input  logic         fifo_valid,
  output logic         fifo_pop,
  input  logic [179:0] fifo_data,

  output logic         map_lookup,
  output logic [47:12] map_address,

  output logic         decide_valid,
  output logic         decide_flag,
  input  logic [2:0]   decide_dest,
  input  logic         decide_done,
  input  logic         decide_queue,
  input  logic         decide_epoch,
  output logic [47:0]  hold_address,
  output logic [127:0] hold_beat,

  output logic         tx_req,
  output logic [2:0]   tx_req_dest,
  input  logic         tx_grant,
  output logic         tx_valid,
  output logic [63:0]  tx_header,
  output logic [255:0] tx_data
);

  localparam int SLOTS = 4;

  logic         fifo_first;
  logic [50:0]  fifo_header;
  logic [127:0] fifo_beat;

  logic [50:0]  slot_header [SLOTS];
  logic [127:0] slot_beat [SLOTS][4];
  logic [2:0]   slot_dest [SLOTS];
  logic         slot_epoch [SLOTS];
  logic [SLOTS-1:0] busy;

  logic [1:0]   fill_slot;
  logic [1:0]   next_fill;
  logic         next_fill_found;
  logic         line_open;
  logic         line_flag;
  logic [1:0]   beat_index;
  logic [1:0]   last_index;
  logic [1:0]   first_last;
  logic         last_beat;
  logic         pipeline_busy;
  logic         start_line;
  logic         continue_line;
  logic         complete;

  logic         map_stage;
  logic         map_flag;
  logic [1:0]   map_slot;
  logic         select_stage;
  logic         select_flag;
  logic [1:0]   select_slot;
  logic         decide_stage;
  logic         decision_flag;
  logic [1:0]   decide_slot;

  logic         decided_queue;
  logic         decided_drop;
  logic [1:0]   decided_slot;
  logic [2:0]   decided_dest;
  logic         decided_epoch;

  logic [1:0]   order [SLOTS];
  logic [1:0]   order_next [SLOTS];
  logic [2:0]   waiting;
  logic [2:0]   remaining;

  logic         address_clock;
  logic         grant_q;
  logic         grant_take;
  logic         second_half;
  logic [1:0]   send_slot;
  logic [1:0]   head_slot;
  logic [1:0]   data_slot;
  logic [63:0]  send_header;

  assign fifo_first = fifo_data[179];
  assign fifo_header = fifo_data[178:128];
  assign fifo_beat = fifo_data[127:0];
  assign first_last = fifo_header[50] ? 2'd0 : fifo_header[49:48];

  // pop stage
  // beats of the next line are popped while the last line is mapped and
  // decided, but the beat that completes a line waits for an empty pipeline,
  // which keeps decisions at least four cycles apart
  assign last_beat = fifo_first ? first_last == 2'd0 : line_open && beat_index == last_index;
  assign pipeline_busy = map_stage || select_stage || decide_stage;
  assign fifo_pop = fifo_active && fifo_valid && !busy[fill_slot] && !(last_beat && pipeline_busy);
  assign start_line = fifo_pop && fifo_first;
  assign continue_line = fifo_pop && !fifo_first && line_open;
  assign complete = fifo_pop && last_beat;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      line_open <= 1'b0;
      line_flag <= 1'b0;
      beat_index <= '0;
      last_index <= '0;
    end else begin
      if (complete || !fifo_active) begin
        line_open <= 1'b0;
      end else if (start_line) begin
        line_open <= 1'b1;
      end

      if (start_line) begin
        line_flag <= fifo_header[50];
        last_index <= first_last;
        beat_index <= 2'd1;
      end else if (continue_line) begin
        beat_index <= beat_index + 1'b1;
      end
    end
  end

  pob_clock_gate u_address_gate (
    .clk       (clock),
    .enable    (start_line),
    .scan_en   (scan_en),
    .gated_clk (address_clock)
  );

  always_ff @(posedge address_clock) begin
    map_address <= fifo_header[47:12];
  end

  // fill slot
  always_comb begin
    next_fill = fill_slot;
    next_fill_found = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!busy[s] && 2'(s) != fill_slot) begin
        next_fill = 2'(s);
        next_fill_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fill_slot <= '0;
    end else if ((complete || busy[fill_slot]) && next_fill_found) begin
      fill_slot <= next_fill;
    end
  end

  // map and decision stages
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      map_stage <= 1'b0;
      select_stage <= 1'b0;
      decide_stage <= 1'b0;
    end else begin
      map_stage <= complete;
      select_stage <= map_stage;

      if (select_stage) begin
        decide_stage <= 1'b1;
      end else if (decide_done) begin
        decide_stage <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (complete) begin
      map_flag <= start_line ? fifo_header[50] : line_flag;
      map_slot <= fill_slot;
    end

    if (map_stage) begin
      select_flag <= map_flag;
      select_slot <= map_slot;
    end

    if (select_stage) begin
      decision_flag <= select_flag;
      decide_slot <= select_slot;
    end
  end

  assign map_lookup = map_stage;

  // line slots
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        header_clock;
    logic [50:0] header_q;

    pob_clock_gate u_header_gate (
      .clk       (clock),
      .enable    (start_line && fill_slot == 2'(s)),
      .scan_en   (scan_en),
      .gated_clk (header_clock)
    );

    always_ff @(posedge header_clock) begin
      header_q <= fifo_header;
    end

    assign slot_header[s] = header_q;

    for (genvar k = 0; k < 4; k++) begin : g_beat
      logic         beat_clock;
      logic [127:0] beat_q;

      pob_clock_gate u_beat_gate (
        .clk       (clock),
        .enable    (fill_slot == 2'(s) && (start_line || (continue_line && beat_index == 2'(k)))),
        .scan_en   (scan_en),
        .gated_clk (beat_clock)
      );

      // a first beat zeros the rest of the line, so short writes carry zeros
      always_ff @(posedge beat_clock) begin
        beat_q <= (k == 0 || !fifo_first) ? fifo_beat : '0;
      end

      assign slot_beat[s][k] = beat_q;
    end
  end

  // decision
  assign decide_valid = decide_stage;
  assign decide_flag = decision_flag;
  assign hold_address = slot_header[decide_slot][47:0];
  assign hold_beat = slot_beat[decide_slot][0];

  // the decision is registered once before it updates the slots, which keeps
  // the slot state and the request off the order tracker's paths
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      decided_queue <= 1'b0;
      decided_drop <= 1'b0;
    end else begin
      decided_queue <= decide_done && decide_queue;
      decided_drop <= decide_done && !decide_queue;
    end
  end

  always_ff @(posedge clock) begin
    decided_slot <= decide_slot;
    decided_dest <= decide_dest;
    decided_epoch <= decide_epoch;
  end

  always_ff @(posedge clock) begin
    if (decided_queue) begin
      slot_dest[decided_slot] <= decided_dest;
      slot_epoch[decided_slot] <= decided_epoch;
    end
  end

  // grant pin register
  always_ff @(posedge clock) begin
    grant_q <= tx_grant;
  end

  // grant order
  // the grant register has no reset, because no line waits in reset or in the
  // cycle after it
  assign grant_take = grant_q && waiting != '0;
  assign remaining = waiting - 3'(grant_take);
  assign head_slot = order[0];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (grant_take && i < SLOTS - 1) begin
        order_next[i] = order[i + 1];
      end else begin
        order_next[i] = order[i];
      end

      if (decided_queue && remaining == 3'(i)) begin
        order_next[i] = decided_slot;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      waiting <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        order[i] <= '0;
      end
    end else begin
      waiting <= remaining + 3'(decided_queue);
      order <= order_next;
    end
  end

  // slot states
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      busy <= '0;
      send_slot <= '0;
      second_half <= 1'b0;
    end else begin
      second_half <= grant_take;

      if (grant_take) begin
        send_slot <= head_slot;
      end

      for (int s = 0; s < SLOTS; s++) begin
        if (complete && fill_slot == 2'(s)) begin
          busy[s] <= 1'b1;
        end else if ((decided_drop && decided_slot == 2'(s)) || (second_half && send_slot == 2'(s))) begin
          busy[s] <= 1'b0;
        end
      end
    end
  end

  // request
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tx_req <= 1'b0;
      tx_req_dest <= '0;
    end else begin
      tx_req <= remaining != '0;
      tx_req_dest <= slot_dest[grant_take ? order[1] : order[0]];
    end
  end

  // half-line registers
  assign send_header = {6'd0, slot_epoch[head_slot], slot_dest[head_slot], 3'd0, slot_header[head_slot][50],
                        slot_header[head_slot][50] ? 2'd0 : slot_header[head_slot][49:48],
                        slot_header[head_slot][47:0]};
  assign data_slot = grant_take ? head_slot : send_slot;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= grant_take || second_half;
    end
  end

  always_ff @(posedge clock) begin
    tx_header <= grant_take ? send_header : '0;
    if (grant_take) begin
      tx_data <= {slot_beat[data_slot][1], slot_beat[data_slot][0]};
    end else if (second_half) begin
      tx_data <= {slot_beat[data_slot][3], slot_beat[data_slot][2]};
    end else begin
      tx_data <= '0;
    end
  end

endmodule
