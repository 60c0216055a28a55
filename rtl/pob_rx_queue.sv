module pob_rx_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept,
  input  logic         send,

  input  logic         data_valid,
  input  logic [255:0] data,
  input  logic         hdr_valid,
  input  logic [63:0]  hdr,

  output logic         write_valid,
  output logic [2:0]   write_source,
  output logic [2:0]   write_dest,
  output logic         write_epoch,
  output logic         write_received,

  output logic         credit_valid,
  output logic [2:0]   credit_dest,

  output logic [7:0]        port_rx_valid,
  output logic [1:0]        port_rx_first,
  output logic [1:0][63:0]  port_rx_header,
  output logic [1:0][255:0] port_rx_data,
  input  logic [7:0]        port_rx_credit
);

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

  logic         link_start;
  logic         link_second;
  logic [2:0]   link_dest;
  logic         spine_start;
  logic         spine_second;
  logic [255:0] spine_data;
  logic [63:0]  spine_hdr;
  logic [7:0]   spine_addr;
  logic         spine_data_clk;
  logic         spine_hdr_clk;
  logic [7:0]   line_addr;
  logic         late_low;
  logic         late_high;
  logic         direct_high;

  logic         low_write;
  logic [7:0]   low_addr;
  logic         high_write;

  logic [4:0]   write_slot [8];
  logic [4:0]   read_slot [8];
  logic [5:0]   ready [8];
  logic [5:0]   allocated [8];
  logic [1:0]   port_credit [8];

  logic [7:0]   candidate;
  logic [7:0]   masked;
  logic [7:0]   pick;
  logic [7:0]   priority_mask;
  logic         read_low;
  logic [2:0]   read_dest;
  logic [7:0]   read_addr;
  logic         read_high;
  logic [7:0]   read_high_addr;

  logic [3:1]   deliver_valid;
  logic [2:0]   deliver_dest [3:1];

  logic [1:0][127:0] low0_out;
  logic [1:0][127:0] low1_out;
  logic [1:0][127:0] high0_out;
  logic [1:0][127:0] high1_out;
  logic [1:0][63:0]  hdr_out;

  // phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // link beats, addressed on the way to the spine
  assign link_start = accept & data_valid & hdr_valid & ~link_second;
  assign link_dest = hdr[56:54];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_second <= 1'b0;
      spine_start <= 1'b0;
      spine_second <= 1'b0;
    end else begin
      link_second <= link_start;
      spine_start <= link_start;
      spine_second <= link_second;
    end
  end

  pob_clock_gate u_spine_data_gate (
    .clk      (clk),
    .enable   (link_start | link_second),
    .scan_en  (scan_en),
    .gated_clk(spine_data_clk)
  );

  always_ff @(posedge spine_data_clk) begin
    spine_data <= data;
  end

  pob_clock_gate u_spine_hdr_gate (
    .clk      (clk),
    .enable   (link_start),
    .scan_en  (scan_en),
    .gated_clk(spine_hdr_clk)
  );

  always_ff @(posedge spine_hdr_clk) begin
    spine_hdr <= hdr;
    spine_addr <= {link_dest, write_slot[link_dest]};
  end

  // phase alignment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_low <= 1'b0;
      late_high <= 1'b0;
      direct_high <= 1'b0;
    end else begin
      late_low <= spine_start & phase;
      late_high <= late_low;
      direct_high <= spine_start & ~phase;
    end
  end

  always_ff @(posedge clk) begin
    if (spine_start) begin
      line_addr <= spine_addr;
    end
  end

  // every half-line is loaded into its macro pin registers straight from the
  // spine; one that arrives in the read phase of its macros is written from
  // there a cycle later
  assign low_write = (spine_start & ~phase) | late_low;
  assign low_addr = late_low ? line_addr : spine_addr;
  assign high_write = direct_high | late_high;

  // fence counting and write count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_received <= 1'b0;
    end else begin
      write_valid <= spine_start;
      write_received <= spine_start;
    end
  end

  always_ff @(posedge clk) begin
    if (spine_start) begin
      write_source <= spine_hdr[53:51];
      write_dest <= spine_hdr[56:54];
      write_epoch <= spine_hdr[57];
    end
  end

  // delivery choice; the partition credit pins count at once, because every
  // cycle of the credit loop lowers what two line buffers can take
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      candidate[d] = ready[d] != '0 && port_credit[d] != '0;
    end
    masked = candidate & priority_mask;
    pick = (masked != '0) ? lowest_set(masked) : lowest_set(candidate);
    read_low = phase & send & (candidate != '0);
    read_dest = encode(pick);
    read_addr = {read_dest, read_slot[read_dest]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
      read_high <= 1'b0;
    end else begin
      read_high <= read_low;
      if (read_low) begin
        priority_mask <= ~((pick << 1) - 8'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_low) begin
      read_high_addr <= read_addr;
    end
  end

  assign credit_valid = read_low;
  assign credit_dest = read_dest;

  // queue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 8; d++) begin
        write_slot[d] <= '0;
        read_slot[d] <= '0;
        ready[d] <= '0;
        allocated[d] <= '0;
        port_credit[d] <= '0;
      end
    end else begin
      for (int d = 0; d < 8; d++) begin
        logic taken;
        logic written;
        logic arrived;
        taken = read_low && read_dest == d[2:0];
        written = high_write && line_addr[7:5] == d[2:0];
        arrived = link_start && link_dest == d[2:0];
        if (arrived) begin
          write_slot[d] <= write_slot[d] + 5'd1;
        end
        if (taken) begin
          read_slot[d] <= read_slot[d] + 5'd1;
        end
        ready[d] <= ready[d] + {5'd0, written} - {5'd0, taken};
        allocated[d] <= allocated[d] + {5'd0, arrived} - {5'd0, taken};
        port_credit[d] <= port_credit[d] + {1'b0, port_rx_credit[d]} - {1'b0, taken};
      end
    end
  end

  // receive srams
  pob_sram_256x128 #(
    .READ_COPIES(2)
  ) u_data0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .req_valid(low_write | read_low),
    .req_write(low_write),
    .req_addr (low_write ? low_addr : read_addr),
    .data_load(spine_start),
    .req_data (spine_data[127:0]),
    .read_data(low0_out)
  );

  pob_sram_256x128 #(
    .READ_COPIES(2)
  ) u_data1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .req_valid(low_write | read_low),
    .req_write(low_write),
    .req_addr (low_write ? low_addr : read_addr),
    .data_load(spine_start),
    .req_data (spine_data[255:128]),
    .read_data(low1_out)
  );

  pob_sram_256x128 #(
    .READ_COPIES(2)
  ) u_data2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .req_valid(high_write | read_high),
    .req_write(high_write),
    .req_addr (high_write ? line_addr : read_high_addr),
    .data_load(spine_second),
    .req_data (spine_data[127:0]),
    .read_data(high0_out)
  );

  pob_sram_256x128 #(
    .READ_COPIES(2)
  ) u_data3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .req_valid(high_write | read_high),
    .req_write(high_write),
    .req_addr (high_write ? line_addr : read_high_addr),
    .data_load(spine_second),
    .req_data (spine_data[255:128]),
    .read_data(high1_out)
  );

  pob_sram_256x64 #(
    .READ_COPIES(2)
  ) u_header (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .req_valid(low_write | read_low),
    .req_write(low_write),
    .req_addr (low_write ? low_addr : read_addr),
    .data_load(spine_start),
    .req_data (spine_hdr),
    .read_data(hdr_out)
  );

  // read pipeline to the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_valid <= '0;
    end else begin
      deliver_valid <= {deliver_valid[2:1], read_low};
    end
  end

  always_ff @(posedge clk) begin
    deliver_dest[1] <= read_dest;
    deliver_dest[2] <= deliver_dest[1];
    deliver_dest[3] <= deliver_dest[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_rx_valid <= '0;
      port_rx_first <= '0;
    end else begin
      for (int d = 0; d < 8; d++) begin
        port_rx_valid[d] <= (deliver_valid[2] && deliver_dest[2] == d[2:0]) || (deliver_valid[3] && deliver_dest[3] == d[2:0]);
      end
      port_rx_first <= {2{deliver_valid[2]}};
    end
  end

  // the half-lines go from the read data registers to the partition pins
  // through one mux, which saves a cycle of the partition credit loop; the
  // read data and rx_first registers have one copy for each column side
  // (west partitions 0 to 3, east 4 to 7), so that neither crosses the die
  for (genvar side = 0; side < 2; side++) begin : g_side
    assign port_rx_data[side] = port_rx_first[side] ? {low1_out[side], low0_out[side]} : {high1_out[side], high0_out[side]};
    assign port_rx_header[side] = hdr_out[side];
  end

  // link to sram within four cycles, no queue overflow
  logic [1:0] beats_waiting;
  logic       beat_in;
  logic       beat_previous;
  logic       beat_out;

  assign beat_in = link_start | link_second;
  assign beat_out = low_write | high_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_waiting <= '0;
      beat_previous <= 1'b0;
    end else begin
      beats_waiting <= beats_waiting + {1'b0, beat_in} - {1'b0, beat_out};
      beat_previous <= beat_in;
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
      assert (beats_waiting <= {1'b0, beat_previous} + {1'b0, beat_out})
        else $error("link beat not written to the receive sram within four cycles");
      assert (!(link_second && (!data_valid || hdr_valid)))
        else $error("link write without its second half-line");
      for (int d = 0; d < 8; d++) begin
        assert (!(link_start && link_dest == d[2:0] && allocated[d] >= 6'd32))
          else $error("receive queue %0d overflow", d);
        assert (!(port_rx_credit[d] && port_credit[d] >= 2'd2))
          else $error("partition %0d gave a third receive credit", d);
      end
    end
  end
`endif

endmodule
