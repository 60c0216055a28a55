module port_rx_miter (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         rx_valid,
  input  logic         rx_first,
  input  logic [53:0]  rx_header,
  input  logic [255:0] rx_data,
  input  logic         fifo_active,
  input  logic [3:0]   fifo_fill
);

  logic         rx_credit;
  logic         fifo_push;
  logic [182:0] fifo_data;
  logic         mutant_rx_credit;
  logic         mutant_fifo_push;
  logic [182:0] mutant_fifo_data;
  logic [2:0]   credits;
  logic         second_due;

  pob_port_rx u_original (
    .clock       (clock),
    .reset_n     (reset_n),
    .scan_en     (1'b0),
    .rx_valid    (rx_valid),
    .rx_first    (rx_first),
    .rx_header   (rx_header),
    .rx_data     (rx_data),
    .rx_credit   (rx_credit),
    .fifo_active (fifo_active),
    .fifo_fill   (fifo_fill),
    .fifo_push   (fifo_push),
    .fifo_data   (fifo_data)
  );

  pob_port_rx_mutant u_mutant (
    .clock       (clock),
    .reset_n     (reset_n),
    .scan_en     (1'b0),
    .rx_valid    (rx_valid),
    .rx_first    (rx_first),
    .rx_header   (rx_header),
    .rx_data     (rx_data),
    .rx_credit   (mutant_rx_credit),
    .fifo_active (fifo_active),
    .fifo_fill   (fifo_fill),
    .fifo_push   (mutant_fifo_push),
    .fifo_data   (mutant_fifo_data)
  );

  // the top's side of the receive handshake: a line only on a credit, its two halves on
  // consecutive cycles, nothing in reset, and the top's credits cleared with the partition's
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credits <= '0;
      second_due <= 1'b0;
    end else begin
      credits <= credits + 3'(rx_credit) - 3'(rx_valid && rx_first);
      second_due <= rx_valid && rx_first;
    end
  end

  always_comb begin
    assume (fifo_fill <= 4'd8);
    if (!reset_n)
      assume (!rx_valid);
    else if (second_due)
      assume (rx_valid && !rx_first);
    else if (rx_valid)
      assume (rx_first && credits != 3'd0);
  end

  always_comb begin
    assert (mutant_rx_credit == rx_credit);
    assert (mutant_fifo_push == fifo_push);
  end

endmodule
