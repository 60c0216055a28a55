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

  logic         fifo_first;
  logic [50:0]  fifo_header;
  logic [127:0] fifo_beat;

  logic [50:0]  slot_header [2];
  logic [127:0] slot_beat [2][4];
  logic [2:0]   slot_dest [2];
  logic         slot_epoch [2];
  logic [1:0]   queued;
  logic [1:0]   sending;

  logic         fill_slot;
  logic         send_slot;
  logic         line_open;
  logic         line_flag;
  logic [1:0]   beat_index;
  logic [1:0]   last_index;
  logic         map_stage;
  logic         select_stage;
  logic         decide_stage;
  logic [1:0]   first_last;
  logic         start_line;
  logic         continue_line;
  logic         complete;

  logic         address_clock;
  logic         grant_q;
  logic         grant_take;
  logic         second_half;
  logic         request_other;
  logic         request_slot;
  logic [63:0]  send_header;

  assign fifo_first = fifo_data[179];
  assign fifo_header = fifo_data[178:128];
  assign fifo_beat = fifo_data[127:0];
  assign first_last = fifo_header[50] ? 2'd0 : fifo_header[49:48];

  // pop stage
  assign fifo_pop = fifo_active && fifo_valid && !queued[fill_slot] && !sending[fill_slot] && !map_stage && !select_stage && !decide_stage;
  assign start_line = fifo_pop && fifo_first;
  assign continue_line = fifo_pop && !fifo_first && line_open;
  assign complete = (start_line && first_last == 2'd0) || (continue_line && beat_index == last_index);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      line_open <= 1'b0;
      line_flag <= 1'b0;
      beat_index <= '0;
      last_index <= '0;
      map_stage <= 1'b0;
      select_stage <= 1'b0;
      decide_stage <= 1'b0;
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

      map_stage <= complete;
      select_stage <= map_stage;

      if (select_stage) begin
        decide_stage <= 1'b1;
      end else if (decide_done) begin
        decide_stage <= 1'b0;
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

  assign map_lookup = map_stage;

  // line slots
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        header_clock;
    logic [50:0] header_q;

    pob_clock_gate u_header_gate (
      .clk       (clock),
      .enable    (start_line && fill_slot == 1'(s)),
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
        .enable    (fill_slot == 1'(s) && (start_line || (continue_line && beat_index == 2'(k)))),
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

  // decision stage
  assign decide_valid = decide_stage;
  assign decide_flag = line_flag;
  assign hold_address = slot_header[fill_slot][47:0];
  assign hold_beat = slot_beat[fill_slot][0];

  always_ff @(posedge clock) begin
    if (decide_done && decide_queue) begin
      slot_dest[fill_slot] <= decide_dest;
      slot_epoch[fill_slot] <= decide_epoch;
    end
  end

  // slot states
  assign grant_take = grant_q && queued[send_slot];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fill_slot <= 1'b0;
      send_slot <= 1'b0;
      queued <= '0;
      sending <= '0;
      grant_q <= 1'b0;
      second_half <= 1'b0;
    end else begin
      grant_q <= tx_grant;
      second_half <= grant_take;

      if (decide_done && decide_queue) begin
        queued[fill_slot] <= 1'b1;
        fill_slot <= !fill_slot;
      end

      if (grant_take) begin
        queued[send_slot] <= 1'b0;
        sending[send_slot] <= 1'b1;
      end

      if (second_half) begin
        sending[send_slot] <= 1'b0;
        send_slot <= !send_slot;
      end
    end
  end

  // request
  assign request_other = queued[!send_slot];
  assign request_slot = (queued[send_slot] && !grant_take) ? send_slot : !send_slot;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tx_req <= 1'b0;
      tx_req_dest <= '0;
    end else begin
      tx_req <= (queued[send_slot] && !grant_take) || request_other;
      tx_req_dest <= slot_dest[request_slot];
    end
  end

  // half-line registers
  assign send_header = {6'd0, slot_epoch[send_slot], slot_dest[send_slot], 3'd0, slot_header[send_slot][50],
                        slot_header[send_slot][50] ? 2'd0 : slot_header[send_slot][49:48],
                        slot_header[send_slot][47:0]};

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
      tx_data <= {slot_beat[send_slot][1], slot_beat[send_slot][0]};
    end else if (second_half) begin
      tx_data <= {slot_beat[send_slot][3], slot_beat[send_slot][2]};
    end else begin
      tx_data <= '0;
    end
  end

endmodule
