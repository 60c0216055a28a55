module pob_port_ingress #(
  parameter int DEPTH = 8,
  localparam int FILL_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                  clock,
  input  logic                  reset_n,

  input  logic                  dev_in_valid,
  output logic                  dev_in_ready,
  input  logic                  dev_in_first,
  input  logic [50:0]           dev_in_header,
  input  logic [127:0]          dev_in_data,

  input  logic                  fifo_active,
  input  logic [FILL_WIDTH-1:0] fifo_fill,
  output logic                  fifo_push,
  output logic [179:0]          fifo_data
);

  logic         valid_q;
  logic         ready_q;
  logic         first_q;
  logic [50:0]  header_q;
  logic [127:0] data_q;
  logic         taken;
  logic         open;
  logic [1:0]   remaining;
  logic [1:0]   first_remaining;
  logic [FILL_WIDTH+1:0] committed;

  // pin registers
  always_ff @(posedge clock) begin
    valid_q <= dev_in_valid;
    first_q <= dev_in_first;
    header_q <= dev_in_header;
    data_q <= dev_in_data;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= dev_in_ready;
    end
  end

  // the valid register has no reset, because ready_q is low in reset and in
  // the cycle after it
  assign taken = valid_q && ready_q;

  // fragment filter
  assign first_remaining = header_q[50] ? 2'd0 : header_q[49:48];
  assign fifo_push = taken && fifo_active && (first_q || open);
  assign fifo_data = {first_q, header_q, data_q};

  always_ff @(posedge clock) begin
    if (!reset_n || !fifo_active) begin
      open <= 1'b0;
      remaining <= '0;
    end else if (taken && first_q) begin
      open <= first_remaining != 2'd0;
      remaining <= first_remaining;
    end else if (taken && open) begin
      open <= remaining != 2'd1;
      remaining <= remaining - 1'b1;
    end
  end

  // ready leaves room for the beat in the pin registers, a beat taken in
  // this cycle and one more
  assign committed = (FILL_WIDTH + 2)'(fifo_fill) + (FILL_WIDTH + 2)'(taken) + (FILL_WIDTH + 2)'(dev_in_ready);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      dev_in_ready <= 1'b0;
    end else begin
      dev_in_ready <= fifo_active && committed <= (FILL_WIDTH + 2)'(DEPTH - 1);
    end
  end

endmodule
