module pob_port #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         port_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         dev_in_valid,
  output logic         dev_in_ready,
  input  logic         dev_in_first,
  input  logic [63:0]  dev_in_header,
  input  logic [127:0] dev_in_data,

  output logic         dev_out_valid,
  input  logic         dev_out_ready,
  output logic         dev_out_first,
  output logic         dev_out_abort,
  output logic [63:0]  dev_out_header,
  output logic [127:0] dev_out_data,

  output logic         tx_req,
  output logic [2:0]   tx_req_dest,
  input  logic         tx_grant,
  output logic         tx_valid,
  output logic [63:0]  tx_header,
  output logic [255:0] tx_data,

  output logic         tx_flag_valid,
  output logic [63:0]  tx_flag_header,
  output logic [127:0] tx_flag_data,
  output logic         tx_flag_token_valid,
  output logic [21:0]  tx_flag_token,
  input  logic         tx_flag_credit,

  input  logic         rx_valid,
  input  logic         rx_first,
  input  logic [63:0]  rx_header,
  input  logic [255:0] rx_data,
  output logic         rx_credit,

  input  logic         tok_valid,
  input  logic [4:0]   tok_tag,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ready,
  output logic [31:0]  cfg_rdata
);

endmodule
