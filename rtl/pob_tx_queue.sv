module pob_tx_queue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              accept,
  input  logic              send,
  input  logic              answer_delivered,

  input  logic [7:0]        port_tx_req,
  input  logic [7:0][2:0]   port_tx_req_dest,
  output logic [7:0]        port_tx_grant,
  input  logic [7:0]        port_tx_valid,
  input  logic [7:0][63:0]  port_tx_header,
  input  logic [7:0][255:0] port_tx_data,
  input  logic [7:0]        port_flag_valid,
  input  logic [7:0][63:0]  port_flag_header,
  input  logic [7:0][127:0] port_flag_data,

  input  logic              credit_valid,
  input  logic [2:0]        credit_dest,

  output logic              link_data_valid,
  output logic [255:0]      link_data,
  output logic              link_hdr_valid,
  output logic [63:0]       link_hdr
);

  localparam logic [5:0] DATA_LINES = 6'd24;
  localparam logic [5:0] QUEUE_LINES = 6'd32;

  function automatic logic [7:0] lowest_set(input logic [7:0] vector);
    return vector & (~vector + 8'd1);
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        index = index | i[2:0];
      end
    end
    return index;
  endfunction

  logic         phase;

  logic [2:0]   answer_history;
  logic         flag_hold;
  logic [7:0]   room;
  logic [7:0]   blocked;
  logic [7:0]   eligible;
  logic [7:0]   grant_masked;
  logic [7:0]   grant_pick;
  logic [7:0]   grant_mask;
  logic         grant_any;
  logic [2:0]   grant_port;
  logic [2:0]   grant_dest;
  logic [4:1]   slot_valid;
  logic [2:0]   slot_port [3:1];
  logic [2:0]   slot_dest [3:1];

  logic [255:0] bus_data;
  logic [63:0]  bus_header;

  logic         flag_in_valid;
  logic [63:0]  flag_in_header;
  logic [127:0] flag_in_data;
  logic [63:0]  flag_head_header;
  logic [127:0] flag_head_data;
  logic [63:0]  flag_tail_header;
  logic [127:0] flag_tail_data;
  logic         flag_head_clk;
  logic         flag_tail_clk;
  logic         flag_head_from_tail;
  logic         flag_head_load;
  logic         flag_tail_load;
  logic [1:0]   flag_count;

  logic         flag_write;
  logic         low_write;
  logic [2:0]   low_dest;
  logic [7:0]   low_addr;
  logic [255:0] low_data;
  logic [63:0]  low_header;
  logic         high_write;
  logic         high_flag;
  logic [7:0]   high_addr;
  logic [255:0] high_data;

  logic [4:0]   write_slot [8];
  logic [4:0]   read_slot [8];
  logic [5:0]   ready [8];
  logic [5:0]   reserved [8];
  logic [5:0]   link_credit [8];

  logic [7:0]   candidate;
  logic [7:0]   read_masked;
  logic [7:0]   read_pick;
  logic [7:0]   read_mask;
  logic         read_low;
  logic [2:0]   read_dest;
  logic [7:0]   read_addr;
  logic         read_high;
  logic [7:0]   read_high_addr;
  logic [3:1]   send_valid;
  logic         second_valid;

  logic [127:0] low0_out;
  logic [127:0] low1_out;
  logic [127:0] high0_out;
  logic [127:0] high1_out;
  logic [63:0]  hdr_out;

  // phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // grants are decided in phase 1 so that half-line 0 reaches the macro
  // pin registers three cycles later, in phase 0
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      room[d] = reserved[d] < DATA_LINES;
    end
    for (int n = 0; n < 8; n++) begin
      eligible[n] = port_tx_req[n] & ~blocked[n] & room[port_tx_req_dest[n]];
    end
    flag_hold = answer_delivered || answer_history != '0 || flag_count != '0;
    grant_masked = eligible & grant_mask;
    grant_pick = (grant_masked != '0) ? lowest_set(grant_masked) : lowest_set(eligible);
    grant_any = phase & ~flag_hold & (eligible != '0);
    grant_port = encode(grant_pick);
    grant_dest = port_tx_req_dest[grant_port];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_history <= '0;
      blocked <= '0;
      grant_mask <= '1;
      port_tx_grant <= '0;
      slot_valid <= '0;
    end else begin
      answer_history <= {answer_history[1:0], answer_delivered};
      port_tx_grant <= grant_any ? grant_pick : '0;
      if (phase) begin
        blocked <= grant_any ? grant_pick : '0;
      end
      if (grant_any) begin
        grant_mask <= ~((grant_pick << 1) - 8'd1);
      end
      slot_valid <= {slot_valid[3:1], grant_any};
    end
  end

  always_ff @(posedge clk) begin
    slot_port[1] <= grant_port;
    slot_dest[1] <= grant_dest;
    for (int k = 2; k <= 3; k++) begin
      slot_port[k] <= slot_port[k-1];
      slot_dest[k] <= slot_dest[k-1];
    end
  end

  // partition buses, zero outside their half-lines
  always_comb begin
    bus_data = '0;
    bus_header = '0;
    for (int n = 0; n < 8; n++) begin
      bus_data = bus_data | port_tx_data[n];
      bus_header = bus_header | port_tx_header[n];
    end
  end

  // flag staging
  always_comb begin
    flag_in_valid = port_flag_valid != '0;
    flag_in_header = '0;
    flag_in_data = '0;
    for (int n = 0; n < 8; n++) begin
      if (port_flag_valid[n]) begin
        flag_in_header = flag_in_header | {port_flag_header[n][63:54], n[2:0], port_flag_header[n][50:0]};
        flag_in_data = flag_in_data | port_flag_data[n];
      end
    end
  end

  // the head feeds the write path directly, the tail moves up on a pop
  assign flag_head_from_tail = flag_write && flag_count == 2'd2;
  assign flag_head_load = flag_head_from_tail || (flag_in_valid && (flag_count == '0 || (flag_write && flag_count == 2'd1)));
  assign flag_tail_load = flag_in_valid && (!flag_head_load || flag_head_from_tail);

  pob_clock_gate u_flag_head_gate (
    .clk      (clk),
    .enable   (flag_head_load),
    .scan_en  (scan_en),
    .gated_clk(flag_head_clk)
  );

  always_ff @(posedge flag_head_clk) begin
    flag_head_header <= flag_head_from_tail ? flag_tail_header : flag_in_header;
    flag_head_data <= flag_head_from_tail ? flag_tail_data : flag_in_data;
  end

  pob_clock_gate u_flag_tail_gate (
    .clk      (clk),
    .enable   (flag_tail_load),
    .scan_en  (scan_en),
    .gated_clk(flag_tail_clk)
  );

  always_ff @(posedge flag_tail_clk) begin
    flag_tail_header <= flag_in_header;
    flag_tail_data <= flag_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_count <= '0;
    end else begin
      flag_count <= flag_count + {1'b0, flag_in_valid} - {1'b0, flag_write};
    end
  end

  // sram write requests, flags in phase 0 cycles that no grant has taken
  always_comb begin
    flag_write = ~phase & ~slot_valid[3] & (flag_count != '0);
    low_write = slot_valid[3] | flag_write;
    low_dest = slot_valid[3] ? slot_dest[3] : flag_head_header[56:54];
    low_addr = {low_dest, write_slot[low_dest]};
    if (slot_valid[3]) begin
      low_data = bus_data;
      low_header = {bus_header[63:54], slot_port[3], bus_header[50:0]};
    end else begin
      low_data = {128'd0, flag_head_data};
      low_header = flag_head_header;
    end
    high_data = high_flag ? '0 : bus_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_write <= 1'b0;
    end else begin
      high_write <= low_write;
    end
  end

  always_ff @(posedge clk) begin
    if (low_write) begin
      high_flag <= flag_write;
      high_addr <= low_addr;
    end
  end

  // link schedule in phase 1 cycles
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      candidate[d] = ready[d] != '0 && link_credit[d] != '0;
    end
    read_masked = candidate & read_mask;
    read_pick = (read_masked != '0) ? lowest_set(read_masked) : lowest_set(candidate);
    read_low = phase & send & (candidate != '0);
    read_dest = encode(read_pick);
    read_addr = {read_dest, read_slot[read_dest]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_mask <= '1;
      read_high <= 1'b0;
      send_valid <= '0;
      second_valid <= 1'b0;
    end else begin
      if (read_low) begin
        read_mask <= ~((read_pick << 1) - 8'd1);
      end
      read_high <= read_low;
      send_valid <= {send_valid[2:1], read_low};
      second_valid <= send_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (read_low) begin
      read_high_addr <= read_addr;
    end
  end

  // queue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 8; d++) begin
        write_slot[d] <= '0;
        read_slot[d] <= '0;
        ready[d] <= '0;
        reserved[d] <= '0;
        link_credit[d] <= QUEUE_LINES;
      end
    end else begin
      for (int d = 0; d < 8; d++) begin
        logic granted;
        logic flagged;
        logic written;
        logic taken;
        logic returned;
        granted = slot_valid[1] && slot_dest[1] == d[2:0];
        flagged = flag_write && low_dest == d[2:0];
        written = high_write && high_addr[7:5] == d[2:0];
        taken = read_low && read_dest == d[2:0];
        returned = accept && credit_valid && credit_dest == d[2:0];
        if (low_write && low_dest == d[2:0]) begin
          write_slot[d] <= write_slot[d] + 5'd1;
        end
        if (taken) begin
          read_slot[d] <= read_slot[d] + 5'd1;
        end
        ready[d] <= ready[d] + {5'd0, written} - {5'd0, taken};
        reserved[d] <= reserved[d] + {5'd0, granted} + {5'd0, flagged} - {5'd0, taken};
        link_credit[d] <= link_credit[d] + {5'd0, returned} - {5'd0, taken};
      end
    end
  end

  // transmit srams
  pob_sram_256x128 u_data0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .req_valid(low_write | read_low),
    .req_write(low_write),
    .req_addr (low_write ? low_addr : read_addr),
    .data_load(low_write),
    .req_data (low_data[127:0]),
    .read_data(low0_out)
  );

  pob_sram_256x128 u_data1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .req_valid(low_write | read_low),
    .req_write(low_write),
    .req_addr (low_write ? low_addr : read_addr),
    .data_load(low_write),
    .req_data (low_data[255:128]),
    .read_data(low1_out)
  );

  pob_sram_256x128 u_data2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .req_valid(high_write | read_high),
    .req_write(high_write),
    .req_addr (high_write ? high_addr : read_high_addr),
    .data_load(high_write),
    .req_data (high_data[127:0]),
    .read_data(high0_out)
  );

  pob_sram_256x128 u_data3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .req_valid(high_write | read_high),
    .req_write(high_write),
    .req_addr (high_write ? high_addr : read_high_addr),
    .data_load(high_write),
    .req_data (high_data[255:128]),
    .read_data(high1_out)
  );

  pob_sram_256x64 u_header (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .req_valid(low_write | read_low),
    .req_write(low_write),
    .req_addr (low_write ? low_addr : read_addr),
    .data_load(low_write),
    .req_data (low_header),
    .read_data(hdr_out)
  );

  // link lanes
  assign link_data_valid = send_valid[3] | second_valid;
  assign link_data = send_valid[3] ? {low1_out, low0_out} : {high1_out, high0_out};
  assign link_hdr_valid = send_valid[3];
  assign link_hdr = hdr_out;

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

  // handshake and overflow checks
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!slot_valid[3] || port_tx_valid[slot_port[3]])
        else $error("granted partition %0d sent no half-line 0", slot_port[3]);
      assert (port_tx_valid == '0 || slot_valid[3] || slot_valid[4])
        else $error("half-line from a partition without a grant");
      assert ((port_flag_valid & (port_flag_valid - 8'd1)) == '0)
        else $error("two released flags in one cycle");
      assert (!(flag_in_valid && !flag_write && flag_count == 2'd2))
        else $error("flag staging overflow");
      for (int d = 0; d < 8; d++) begin
        assert (reserved[d] <= QUEUE_LINES)
          else $error("transmit queue %0d overflow", d);
        assert (link_credit[d] <= QUEUE_LINES)
          else $error("link credits for destination %0d above 32", d);
      end
    end
  end
`endif

endmodule
