module pob_link_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         link_error,

  input  logic         data_valid,
  input  logic [255:0] data,
  input  logic         hdr_valid,
  input  logic [63:0]  hdr,
  input  logic         ctl_valid,
  input  logic [39:0]  ctl,
  input  logic         credit_valid,
  input  logic [2:0]   credit,

  output logic         link_tx_data_valid,
  output logic [255:0] link_tx_data,
  output logic         link_tx_hdr_valid,
  output logic [63:0]  link_tx_hdr,
  output logic         link_tx_ctl_valid,
  output logic [39:0]  link_tx_ctl,
  output logic         link_tx_credit_valid,
  output logic [2:0]   link_tx_credit,

  output logic         write_sent
);

  logic data_clk;
  logic hdr_clk;
  logic ctl_clk;

  // lane valids; a write whose header has left still sends its second
  // half-line after a link error, so the peer never sees half a write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_tx_data_valid <= 1'b0;
      link_tx_hdr_valid <= 1'b0;
      link_tx_ctl_valid <= 1'b0;
      link_tx_credit_valid <= 1'b0;
    end else begin
      link_tx_data_valid <= data_valid & (~link_error | link_tx_hdr_valid);
      link_tx_hdr_valid <= hdr_valid & ~link_error;
      link_tx_ctl_valid <= ctl_valid & ~link_error;
      link_tx_credit_valid <= credit_valid & ~link_error;
    end
  end

  // a copy of the header valid for the write counter at the south edge, so
  // that the pin register drives the pin alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sent <= 1'b0;
    end else begin
      write_sent <= hdr_valid & ~link_error;
    end
  end

  // lane contents
  pob_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (data_valid),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    link_tx_data <= data;
  end

  pob_clock_gate u_hdr_gate (
    .clk      (clk),
    .enable   (hdr_valid),
    .scan_en  (scan_en),
    .gated_clk(hdr_clk)
  );

  always_ff @(posedge hdr_clk) begin
    link_tx_hdr <= hdr;
  end

  pob_clock_gate u_ctl_gate (
    .clk      (clk),
    .enable   (ctl_valid),
    .scan_en  (scan_en),
    .gated_clk(ctl_clk)
  );

  always_ff @(posedge ctl_clk) begin
    link_tx_ctl <= ctl;
  end

  always_ff @(posedge clk) begin
    if (credit_valid) begin
      link_tx_credit <= credit;
    end
  end

endmodule
