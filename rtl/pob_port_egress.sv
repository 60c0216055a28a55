module pob_port_egress (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         fifo_active,
  input  logic         fifo_valid,
  output logic         fifo_pop,
  input  logic [182:0] fifo_data,

  output logic         dev_out_valid,
  input  logic         dev_out_ready,
  output logic         dev_out_first,
  output logic         dev_out_abort,
  output logic [63:0]  dev_out_header,
  output logic [127:0] dev_out_data
);

  logic         fifo_first;
  logic [53:0]  fifo_header;
  logic [127:0] fifo_beat;
  logic [1:0]   fifo_remaining;
  logic         slot_open;
  logic         aborting;
  logic [1:0]   remaining;
  logic         abort_load;
  logic         beat_load;
  logic         load;
  logic         output_clock;
  logic [53:0]  header_q;

  assign fifo_first = fifo_data[182];
  assign fifo_header = fifo_data[181:128];
  assign fifo_beat = fifo_data[127:0];
  assign fifo_remaining = fifo_header[50] ? 2'd0 : fifo_header[49:48];

  // dev_out_ready enters this logic without a register, because a held beat
  // can advance in the cycle after its transfer only if that transfer is seen
  // at once
  assign slot_open = !dev_out_valid || dev_out_ready;

  assign abort_load = slot_open && aborting;
  assign fifo_pop = slot_open && !aborting && fifo_active && fifo_valid;
  assign beat_load = fifo_pop && (fifo_first || remaining != 2'd0);
  assign load = abort_load || beat_load;

  // write progress
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      dev_out_valid <= 1'b0;
      aborting <= 1'b0;
      remaining <= '0;
    end else begin
      if (load) begin
        dev_out_valid <= 1'b1;
      end else if (dev_out_ready) begin
        dev_out_valid <= 1'b0;
      end

      if (abort_load) begin
        remaining <= remaining - 1'b1;
        aborting <= remaining != 2'd1;
      end else if (beat_load && fifo_first) begin
        remaining <= fifo_remaining;
      end else if (beat_load) begin
        remaining <= remaining - 1'b1;
      end else if (!fifo_active && remaining != 2'd0) begin
        aborting <= 1'b1;
      end
    end
  end

  // output registers
  pob_clock_gate u_output_gate (
    .clk       (clock),
    .enable    (load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    dev_out_first <= reset_n && beat_load && fifo_first;
    dev_out_abort <= reset_n && abort_load;
    header_q <= (reset_n && beat_load) ? fifo_header : '0;
    dev_out_data <= (reset_n && beat_load) ? fifo_beat : '0;
  end

  assign dev_out_header = {10'd0, header_q};

endmodule
