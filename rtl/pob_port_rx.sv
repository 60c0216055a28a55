module pob_port_rx #(
  parameter int DEPTH = 8,
  localparam int FILL_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  rx_valid,
  input  logic                  rx_first,
  input  logic [53:0]           rx_header,
  input  logic [255:0]          rx_data,
  output logic                  rx_credit,

  input  logic                  fifo_active,
  input  logic [FILL_WIDTH-1:0] fifo_fill,
  output logic                  fifo_push,
  output logic [182:0]          fifo_data
);

  // the 1.125 GHz grade's design files set POB_RX_SHORT_LOOP
`ifdef POB_RX_SHORT_LOOP
  localparam bit SHORT_LOOP = 1'b1;
`else
  localparam bit SHORT_LOOP = 1'b0;
`endif

  logic         valid_q;
  logic         reset_q;
  logic         half_valid;
  logic         first_q;
  logic [53:0]  pin_header;
  logic [255:0] data_q;

  logic [53:0]  buffer_header [2];
  logic [1:0]   buffer_last [2];
  logic [255:0] buffer_half [2][2];
  logic [1:0]   full;
  logic         fill_buffer;
  logic         drain_buffer;
  logic [1:0]   beat_index;
  logic [1:0]   last_index;
  logic         line_done;
  logic [1:0]   owed;
  logic [255:0] drain_half;

  // pin registers
  // the valid is masked with the reset delayed by a cycle, so that it reads
  // low in reset and in the cycle after it as a cleared register would
  always_ff @(posedge clock) begin
    valid_q <= rx_valid;
    first_q <= rx_first;
    pin_header <= rx_header;
    data_q <= rx_data;
    reset_q <= reset_n;
  end

  assign half_valid = valid_q && reset_q;

  // last beat of each line, kept off the drain path
  always_ff @(posedge clock) begin
    for (int b = 0; b < 2; b++) begin
      if (half_valid && first_q && fill_buffer == 1'(b)) begin
        buffer_last[b] <= pin_header[50] ? 2'd0 : pin_header[49:48];
      end
    end
  end

  // line buffers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [1:0]  half_clock;
    logic [53:0] header_q;

    for (genvar h = 0; h < 2; h++) begin : g_half
      pob_clock_gate u_gate (
        .clk       (clock),
        .enable    (half_valid && fill_buffer == 1'(b) && first_q == (h == 0)),
        .scan_en   (scan_en),
        .gated_clk (half_clock[h])
      );

      logic [255:0] half_q;

      always_ff @(posedge half_clock[h]) begin
        half_q <= data_q;
      end

      assign buffer_half[b][h] = half_q;
    end

    always_ff @(posedge half_clock[0]) begin
      header_q <= pin_header;
    end

    assign buffer_header[b] = header_q;
  end

  // drain into the outbound fifo
  // a line cut off by a stop of the fifo starts again from beat 0, because
  // the port side drops the fragment
  assign last_index = buffer_last[drain_buffer];
  assign fifo_push = full[drain_buffer] && fifo_active && fifo_fill != FILL_WIDTH'(DEPTH);
  assign line_done = fifo_push && beat_index == last_index;
  assign drain_half = buffer_half[drain_buffer][beat_index[1]];
  assign fifo_data = {beat_index == 2'd0, buffer_header[drain_buffer],
                      beat_index[0] ? drain_half[255:128] : drain_half[127:0]};

  // line buffers are marked full with their second half, and credits are
  // spaced so that each reads as one
  if (!SHORT_LOOP) begin : g_spaced
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        full <= '0;
        fill_buffer <= 1'b0;
        drain_buffer <= 1'b0;
        beat_index <= '0;
      end else begin
        if (half_valid && !first_q) begin
          full[fill_buffer] <= 1'b1;
          fill_buffer <= !fill_buffer;
        end

        if (line_done) begin
          full[drain_buffer] <= 1'b0;
          drain_buffer <= !drain_buffer;
        end

        if (!fifo_active || line_done) begin
          beat_index <= '0;
        end else if (fifo_push) begin
          beat_index <= beat_index + 1'b1;
        end
      end
    end

    // two are owed after reset
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        owed <= 2'd2;
        rx_credit <= 1'b0;
      end else begin
        rx_credit <= owed != 2'd0 && !rx_credit;
        owed <= owed + 2'(line_done) - 2'(owed != 2'd0 && !rx_credit);
      end
    end

  // the shorter loop, two cycles less a line: a line drains from its first
  // half, because its second half is in the buffer a cycle before beat 2 can
  // be read, and a freed buffer is paid in the next cycle and the two owed
  // after reset in cycles without one, so pulses may come in consecutive
  // cycles
  end else begin : g_short
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        full <= '0;
        fill_buffer <= 1'b0;
        drain_buffer <= 1'b0;
        beat_index <= '0;
      end else begin
        if (half_valid && first_q) begin
          full[fill_buffer] <= 1'b1;
        end

        if (half_valid && !first_q) begin
          fill_buffer <= !fill_buffer;
        end

        if (line_done) begin
          full[drain_buffer] <= 1'b0;
          drain_buffer <= !drain_buffer;
        end

        if (!fifo_active || line_done) begin
          beat_index <= '0;
        end else if (fifo_push) begin
          beat_index <= beat_index + 1'b1;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        owed <= 2'd2;
        rx_credit <= 1'b0;
      end else begin
        rx_credit <= line_done || owed != 2'd0;
        if (!line_done && owed != 2'd0) begin
          owed <= owed - 1'b1;
        end
      end
    end
  end

endmodule
