module pob_link_rx (
  input  logic         clk,

  input  logic         link_rx_data_valid,
  input  logic [255:0] link_rx_data,
  input  logic         link_rx_hdr_valid,
  input  logic [63:0]  link_rx_hdr,
  input  logic         link_rx_ctl_valid,
  input  logic [39:0]  link_rx_ctl,
  input  logic         link_rx_credit_valid,
  input  logic [2:0]   link_rx_credit,

  output logic         data_valid,
  output logic [255:0] data,
  output logic         hdr_valid,
  output logic [63:0]  hdr,
  output logic         ctl_valid,
  output logic [39:0]  ctl,
  output logic         credit_valid,
  output logic [2:0]   credit
);

  // the pins arrive 612 ps into the cycle, so every lane is taken straight
  // into flops without reset or enable; the consumers qualify the valids
  always_ff @(posedge clk) begin
    data_valid <= link_rx_data_valid;
    data <= link_rx_data;
    hdr_valid <= link_rx_hdr_valid;
    hdr <= link_rx_hdr;
    ctl_valid <= link_rx_ctl_valid;
    ctl <= link_rx_ctl;
    credit_valid <= link_rx_credit_valid;
    credit <= link_rx_credit;
  end

endmodule
