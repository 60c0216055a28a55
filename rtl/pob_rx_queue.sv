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

  output logic         credit_valid,
  output logic [2:0]   credit_dest,

  output logic [7:0]   port_rx_valid,
  output logic         port_rx_first,
  output logic [63:0]  port_rx_header,
  output logic [255:0] port_rx_data,
  input  logic [7:0]   port_rx_credit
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

  logic         line_start;
  logic         second_pending;
  logic [2:0]   new_dest;
  logic [7:0]   new_addr;
  logic [7:0]   line_addr;
  logic         align_low;
  logic         align_high;
  logic         direct_high;
  logic [255:0] align_data;
  logic [63:0]  align_hdr;
  logic         align_data_clk;
  logic         align_hdr_clk;

  logic         low_write;
  logic [7:0]   low_addr;
  logic [255:0] low_data;
  logic [63:0]  low_hdr;
  logic         high_write;
  logic [255:0] high_data;

  logic [4:0]   write_slot [8];
  logic [4:0]   read_slot [8];
  logic [5:0]   ready [8];
  logic [5:0]   allocated [8];
  logic [1:0]   port_credit [8];
  logic [7:0]   credit_in;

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
  logic [2:0]   second_dest;
  logic         second_valid;

  logic [127:0] low0_out;
  logic [127:0] low1_out;
  logic [127:0] high0_out;
  logic [127:0] high1_out;
  logic [63:0]  hdr_out;
  logic         rx_data_clk;
  logic         rx_header_clk;

  // phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // link beats
  assign line_start = accept & data_valid & hdr_valid & ~second_pending;
  assign new_dest = hdr[56:54];
  assign new_addr = {new_dest, write_slot[new_dest]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      align_low <= 1'b0;
      align_high <= 1'b0;
      direct_high <= 1'b0;
    end else begin
      second_pending <= line_start;
      align_low <= line_start & phase;
      align_high <= align_low;
      direct_high <= line_start & ~phase;
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      line_addr <= new_addr;
    end
  end

  // half-line 0 arriving in a read cycle of macros 0 and 1 waits one cycle
  // here, and its half-line 1 follows through the same register
  pob_clock_gate u_align_data_gate (
    .clk      (clk),
    .enable   ((line_start & phase) | align_low),
    .scan_en  (scan_en),
    .gated_clk(align_data_clk)
  );

  always_ff @(posedge align_data_clk) begin
    align_data <= data;
  end

  pob_clock_gate u_align_hdr_gate (
    .clk      (clk),
    .enable   (line_start & phase),
    .scan_en  (scan_en),
    .gated_clk(align_hdr_clk)
  );

  always_ff @(posedge align_hdr_clk) begin
    align_hdr <= hdr;
  end

  // sram write requests
  assign low_write = (line_start & ~phase) | align_low;
  assign low_addr = align_low ? line_addr : new_addr;
  assign low_data = align_low ? align_data : data;
  assign low_hdr = align_low ? align_hdr : hdr;
  assign high_write = direct_high | align_high;
  assign high_data = align_high ? align_data : data;

  // fence counting and write count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= line_start;
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      write_source <= hdr[53:51];
      write_dest <= hdr[56:54];
      write_epoch <= hdr[57];
    end
  end

  // partition credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= port_rx_credit;
    end
  end

  // delivery choice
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
        arrived = line_start && new_dest == d[2:0];
        if (arrived) begin
          write_slot[d] <= write_slot[d] + 5'd1;
        end
        if (taken) begin
          read_slot[d] <= read_slot[d] + 5'd1;
        end
        ready[d] <= ready[d] + {5'd0, written} - {5'd0, taken};
        allocated[d] <= allocated[d] + {5'd0, arrived} - {5'd0, taken};
        port_credit[d] <= port_credit[d] + {1'b0, credit_in[d]} - {1'b0, taken};
      end
    end
  end

  // receive srams
  pob_sram_256x128 u_data0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .req_valid(low_write | read_low),
    .req_write(low_write),
    .req_addr (low_write ? low_addr : read_addr),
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
    .req_data (low_data[255:128]),
    .read_data(low1_out)
  );

  pob_sram_256x128 u_data2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .req_valid(high_write | read_high),
    .req_write(high_write),
    .req_addr (high_write ? line_addr : read_high_addr),
    .req_data (high_data[127:0]),
    .read_data(high0_out)
  );

  pob_sram_256x128 u_data3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .req_valid(high_write | read_high),
    .req_write(high_write),
    .req_addr (high_write ? line_addr : read_high_addr),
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
    .req_data (low_hdr),
    .read_data(hdr_out)
  );

  // read pipeline to the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_valid <= '0;
      second_valid <= 1'b0;
    end else begin
      deliver_valid <= {deliver_valid[2:1], read_low};
      second_valid <= deliver_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    deliver_dest[1] <= read_dest;
    deliver_dest[2] <= deliver_dest[1];
    deliver_dest[3] <= deliver_dest[2];
    second_dest <= deliver_dest[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_rx_valid <= '0;
      port_rx_first <= 1'b0;
    end else begin
      for (int d = 0; d < 8; d++) begin
        port_rx_valid[d] <= (deliver_valid[3] && deliver_dest[3] == d[2:0]) || (second_valid && second_dest == d[2:0]);
      end
      port_rx_first <= deliver_valid[3];
    end
  end

  pob_clock_gate u_rx_data_gate (
    .clk      (clk),
    .enable   (deliver_valid[3] | second_valid),
    .scan_en  (scan_en),
    .gated_clk(rx_data_clk)
  );

  always_ff @(posedge rx_data_clk) begin
    port_rx_data <= deliver_valid[3] ? {low1_out, low0_out} : {high1_out, high0_out};
  end

  pob_clock_gate u_rx_header_gate (
    .clk      (clk),
    .enable   (deliver_valid[3]),
    .scan_en  (scan_en),
    .gated_clk(rx_header_clk)
  );

  always_ff @(posedge rx_header_clk) begin
    port_rx_header <= hdr_out;
  end

  // link to sram within four cycles, no queue overflow
  logic [1:0] beats_waiting;
  logic       beat_in;
  logic       beat_out;

  assign beat_in = line_start | second_pending;
  assign beat_out = low_write | high_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_waiting <= '0;
    end else begin
      beats_waiting <= beats_waiting + {1'b0, beat_in} - {1'b0, beat_out};
      assert (beats_waiting == '0 || (beats_waiting == 2'd1 && beat_out))
        else $error("link beat not written to the receive sram within four cycles");
      assert (!(second_pending && (!data_valid || hdr_valid)))
        else $error("link write without its second half-line");
      for (int d = 0; d < 8; d++) begin
        assert (!(line_start && new_dest == d[2:0] && allocated[d] >= 6'd32))
          else $error("receive queue %0d overflow", d);
        assert (!(credit_in[d] && port_credit[d] >= 2'd2))
          else $error("partition %0d gave a third receive credit", d);
      end
    end
  end

endmodule
