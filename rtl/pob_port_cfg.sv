module pob_port_cfg (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ready,
  output logic [31:0] cfg_rdata,

  output logic        window_write,
  output logic [2:0]  window_index,
  output logic [2:0]  window_field,
  output logic [31:0] window_data,
  output logic [2:0]  read_index,
  output logic [2:0]  read_field,
  input  logic [31:0] window_read,

  input  logic        count_hit,
  input  logic        count_miss,
  input  logic [5:0]  in_use,
  input  logic        port_active,
  input  logic [7:0]  fence_active
);

  localparam logic [7:0] MISS_COUNT = 8'h40;
  localparam logic [7:0] PORT_STATUS = 8'h41;
  localparam logic [7:0] WRITE_COUNT = 8'h42;

  logic        valid_q;
  logic        reset_q;
  logic        access_valid;
  logic        hit_q;
  logic        miss_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        window_access;
  logic        write_clock;
  logic [7:0]  count_byte [2][4];
  logic [3:0]  byte_full [2];
  logic [3:0]  byte_step [2];
  logic [31:0] miss_count;
  logic [31:0] write_count;
  logic [31:0] read_data;

  // pin registers
  // the valid is masked with the reset delayed by a cycle, so that it reads
  // low in reset and in the cycle after it as a cleared register would
  always_ff @(posedge clock) begin
    valid_q <= cfg_valid;
    write_q <= cfg_write;
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
    reset_q <= reset_n;
  end

  assign access_valid = valid_q && reset_q;

  // decode and read
  assign read_index = addr_q[5:3];
  assign read_field = addr_q[2:0];
  assign window_access = addr_q[7:6] == 2'b00 && addr_q[2:0] <= 3'd4;

  always_comb begin
    if (window_access) begin
      read_data = window_read;
    end else begin
      case (addr_q)
        MISS_COUNT:  read_data = miss_count;
        PORT_STATUS: read_data = {8'd0, fence_active, 7'd0, port_active, 2'd0, in_use};
        WRITE_COUNT: read_data = write_count;
        default:     read_data = '0;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cfg_ready <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ready <= access_valid;
      cfg_rdata <= (access_valid && !write_q) ? read_data : '0;
    end
  end

  // window write, loaded at the end of the cycle with cfg_ready
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      window_write <= 1'b0;
    end else begin
      window_write <= access_valid && write_q && window_access;
    end
  end

  pob_clock_gate u_write_gate (
    .clk       (clock),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    window_index <= addr_q[5:3];
    window_field <= addr_q[2:0];
    window_data <= wdata_q;
  end

  // counters
  // each byte steps on registered all-ones flags of the bytes below it, so
  // no carry chain is longer than eight bits
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      hit_q <= 1'b0;
      miss_q <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        byte_full[c] <= '0;
        for (int k = 0; k < 4; k++) begin
          count_byte[c][k] <= '0;
        end
      end
    end else begin
      hit_q <= count_hit;
      miss_q <= count_miss;
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 4; k++) begin
          if (byte_step[c][k]) begin
            count_byte[c][k] <= count_byte[c][k] + 8'd1;
            byte_full[c][k] <= count_byte[c][k] == 8'hFE;
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      byte_step[c][0] = (c == 0) ? miss_q : hit_q;
      for (int k = 1; k < 4; k++) begin
        byte_step[c][k] = byte_step[c][k-1] && byte_full[c][k-1];
      end
    end
  end

  assign miss_count = {count_byte[0][3], count_byte[0][2], count_byte[0][1], count_byte[0][0]};
  assign write_count = {count_byte[1][3], count_byte[1][2], count_byte[1][1], count_byte[1][0]};

endmodule
