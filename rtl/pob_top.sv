module pob_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port0_clk,
  input  logic         port1_clk,
  input  logic         port2_clk,
  input  logic         port3_clk,
  input  logic         port4_clk,
  input  logic         port5_clk,
  input  logic         port6_clk,
  input  logic         port7_clk,
  input  logic         port0_rst_n,
  input  logic         port1_rst_n,
  input  logic         port2_rst_n,
  input  logic         port3_rst_n,
  input  logic         port4_rst_n,
  input  logic         port5_rst_n,
  input  logic         port6_rst_n,
  input  logic         port7_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // the top's own chains, scan_in[3:0], are stitched after placement
  input  logic [35:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]  scan_out,
  output logic         link_tx_data_valid,
  output logic [255:0] link_tx_data,
  output logic         link_tx_hdr_valid,
  output logic [63:0]  link_tx_hdr,
  output logic         link_tx_ctl_valid,
  output logic [39:0]  link_tx_ctl,
  output logic         link_tx_credit_valid,
  output logic [2:0]   link_tx_credit,
  input  logic         link_rx_data_valid,
  input  logic [255:0] link_rx_data,
  input  logic         link_rx_hdr_valid,
  input  logic [63:0]  link_rx_hdr,
  input  logic         link_rx_ctl_valid,
  input  logic [39:0]  link_rx_ctl,
  input  logic         link_rx_credit_valid,
  input  logic [2:0]   link_rx_credit,
  input  logic         dev0_in_valid,
  output logic         dev0_in_ready,
  input  logic         dev0_in_first,
  input  logic [63:0]  dev0_in_header,
  input  logic [127:0] dev0_in_data,
  output logic         dev0_out_valid,
  input  logic         dev0_out_ready,
  output logic         dev0_out_first,
  output logic         dev0_out_abort,
  output logic [63:0]  dev0_out_header,
  output logic [127:0] dev0_out_data,
  input  logic         dev1_in_valid,
  output logic         dev1_in_ready,
  input  logic         dev1_in_first,
  input  logic [63:0]  dev1_in_header,
  input  logic [127:0] dev1_in_data,
  output logic         dev1_out_valid,
  input  logic         dev1_out_ready,
  output logic         dev1_out_first,
  output logic         dev1_out_abort,
  output logic [63:0]  dev1_out_header,
  output logic [127:0] dev1_out_data,
  input  logic         dev2_in_valid,
  output logic         dev2_in_ready,
  input  logic         dev2_in_first,
  input  logic [63:0]  dev2_in_header,
  input  logic [127:0] dev2_in_data,
  output logic         dev2_out_valid,
  input  logic         dev2_out_ready,
  output logic         dev2_out_first,
  output logic         dev2_out_abort,
  output logic [63:0]  dev2_out_header,
  output logic [127:0] dev2_out_data,
  input  logic         dev3_in_valid,
  output logic         dev3_in_ready,
  input  logic         dev3_in_first,
  input  logic [63:0]  dev3_in_header,
  input  logic [127:0] dev3_in_data,
  output logic         dev3_out_valid,
  input  logic         dev3_out_ready,
  output logic         dev3_out_first,
  output logic         dev3_out_abort,
  output logic [63:0]  dev3_out_header,
  output logic [127:0] dev3_out_data,
  input  logic         dev4_in_valid,
  output logic         dev4_in_ready,
  input  logic         dev4_in_first,
  input  logic [63:0]  dev4_in_header,
  input  logic [127:0] dev4_in_data,
  output logic         dev4_out_valid,
  input  logic         dev4_out_ready,
  output logic         dev4_out_first,
  output logic         dev4_out_abort,
  output logic [63:0]  dev4_out_header,
  output logic [127:0] dev4_out_data,
  input  logic         dev5_in_valid,
  output logic         dev5_in_ready,
  input  logic         dev5_in_first,
  input  logic [63:0]  dev5_in_header,
  input  logic [127:0] dev5_in_data,
  output logic         dev5_out_valid,
  input  logic         dev5_out_ready,
  output logic         dev5_out_first,
  output logic         dev5_out_abort,
  output logic [63:0]  dev5_out_header,
  output logic [127:0] dev5_out_data,
  input  logic         dev6_in_valid,
  output logic         dev6_in_ready,
  input  logic         dev6_in_first,
  input  logic [63:0]  dev6_in_header,
  input  logic [127:0] dev6_in_data,
  output logic         dev6_out_valid,
  input  logic         dev6_out_ready,
  output logic         dev6_out_first,
  output logic         dev6_out_abort,
  output logic [63:0]  dev6_out_header,
  output logic [127:0] dev6_out_data,
  input  logic         dev7_in_valid,
  output logic         dev7_in_ready,
  input  logic         dev7_in_first,
  input  logic [63:0]  dev7_in_header,
  input  logic [127:0] dev7_in_data,
  output logic         dev7_out_valid,
  input  logic         dev7_out_ready,
  output logic         dev7_out_first,
  output logic         dev7_out_abort,
  output logic [63:0]  dev7_out_header,
  output logic [127:0] dev7_out_data,
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata
);

  logic                 core_clock;
  logic                 reg_clock;
  logic                 core_reset_sync_n;
  logic                 core_reset_stage;
  logic                 top_reset;
  logic [7:0]           port_core_rst_n;
  logic                 rst_n;
  logic                 reg_reset_n;
  logic                 core_reset_reg_n;

  logic [7:0]           port_tx_req;
  logic [7:0][2:0]      port_tx_req_dest;
  logic [7:0]           port_tx_grant;
  logic [7:0]           port_tx_valid;
  logic [7:0][63:0]     port_tx_header;
  logic [7:0][255:0]    port_tx_data;
  logic [7:0]           port_flag_valid;
  logic [7:0][63:0]     port_flag_header;
  logic [7:0][127:0]    port_flag_data;
  logic [7:0]           port_token_valid;
  logic [7:0][21:0]     port_token;
  logic [7:0]           port_flag_credit;
  logic [7:0]           port_rx_valid;
  logic [1:0]           port_rx_first;
  logic [1:0][63:0]     port_rx_header;
  logic [1:0][255:0]    port_rx_data;
  logic [7:0]           port_rx_credit;
  logic [7:0]           port_tok_valid;
  logic [4:0]           port_tok_tag;
  logic [7:0]           cfg_valid;
  logic                 cfg_write;
  logic [7:0]           cfg_addr;
  logic [31:0]          cfg_wdata;
  logic [7:0]           cfg_ready;
  logic [7:0][31:0]     cfg_rdata;

  logic                 rx_data_valid;
  logic [255:0]         rx_data;
  logic                 rx_hdr_valid;
  logic [63:0]          rx_hdr;
  logic                 rx_ctl_valid;
  logic [39:0]          rx_ctl;
  logic                 rx_credit_valid;
  logic [2:0]           rx_credit;

  logic                 tx_data_valid;
  logic [255:0]         tx_data;
  logic                 tx_hdr_valid;
  logic [63:0]          tx_hdr;
  logic                 tx_ctl_valid;
  logic [39:0]          tx_ctl;
  logic                 tx_credit_valid;
  logic [2:0]           tx_credit;

  logic                 write_valid;
  logic [2:0]           write_source;
  logic [2:0]           write_dest;
  logic                 write_epoch;
  logic                 write_received;
  logic                 write_sent;
  logic                 accept;
  logic                 send;
  logic                 link_error;
  logic [4:0]           link_status;

  // clock roots
  pob_clock_mux u_core_clock_mux (
    .func_clk (core_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (core_clock)
  );

  pob_clock_mux u_reg_clock_mux (
    .func_clk (reg_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (reg_clock)
  );

  // resets
  pob_reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_reset_sync_n)
  );

  pob_reset_sync u_reg_reset_sync (
    .clk        (reg_clock),
    .async_rst_n(reg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (reg_reset_n)
  );

  // the register front end must see a core reset no later than the stale
  // acknowledge that the reset leaves in its synchronizer
  pob_reset_sync u_reg_core_reset_sync (
    .clk        (reg_clock),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_reset_reg_n)
  );

  // the top releases in the same cycle as the partitions, so the first
  // credit pulses in either direction meet logic already out of reset
  always_ff @(posedge core_clock) begin
    core_reset_stage <= core_reset_sync_n;
    top_reset <= core_reset_stage;
    port_core_rst_n <= {8{core_reset_stage}};
  end

  // distribution flops are scan flops, so the top holds its own reset
  // inactive in test mode after them; each partition does the same inside
  assign rst_n = top_reset | test_mode;

  assign scan_out[3:0] = '0;

  // socket link
  pob_link_rx u_link_rx (
    .clk                 (core_clock),
    .link_rx_data_valid  (link_rx_data_valid),
    .link_rx_data        (link_rx_data),
    .link_rx_hdr_valid   (link_rx_hdr_valid),
    .link_rx_hdr         (link_rx_hdr),
    .link_rx_ctl_valid   (link_rx_ctl_valid),
    .link_rx_ctl         (link_rx_ctl),
    .link_rx_credit_valid(link_rx_credit_valid),
    .link_rx_credit      (link_rx_credit),
    .data_valid          (rx_data_valid),
    .data                (rx_data),
    .hdr_valid           (rx_hdr_valid),
    .hdr                 (rx_hdr),
    .ctl_valid           (rx_ctl_valid),
    .ctl                 (rx_ctl),
    .credit_valid        (rx_credit_valid),
    .credit              (rx_credit)
  );

  pob_link_tx u_link_tx (
    .clk                 (core_clock),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .link_error          (link_error),
    .data_valid          (tx_data_valid),
    .data                (tx_data),
    .hdr_valid           (tx_hdr_valid),
    .hdr                 (tx_hdr),
    .ctl_valid           (tx_ctl_valid),
    .ctl                 (tx_ctl),
    .credit_valid        (tx_credit_valid),
    .credit              (tx_credit),
    .link_tx_data_valid  (link_tx_data_valid),
    .link_tx_data        (link_tx_data),
    .link_tx_hdr_valid   (link_tx_hdr_valid),
    .link_tx_hdr         (link_tx_hdr),
    .link_tx_ctl_valid   (link_tx_ctl_valid),
    .link_tx_ctl         (link_tx_ctl),
    .link_tx_credit_valid(link_tx_credit_valid),
    .link_tx_credit      (link_tx_credit),
    .write_sent          (write_sent)
  );

  // queues
  pob_tx_queue u_tx_queue (
    .clk             (core_clock),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .accept          (accept),
    .send            (send),
    .answer_delivered(port_tok_valid != '0),
    .port_tx_req     (port_tx_req),
    .port_tx_req_dest(port_tx_req_dest),
    .port_tx_grant   (port_tx_grant),
    .port_tx_valid   (port_tx_valid),
    .port_tx_header  (port_tx_header),
    .port_tx_data    (port_tx_data),
    .port_flag_valid (port_flag_valid),
    .port_flag_header(port_flag_header),
    .port_flag_data  (port_flag_data),
    .credit_valid    (rx_credit_valid),
    .credit_dest     (rx_credit),
    .link_data_valid (tx_data_valid),
    .link_data       (tx_data),
    .link_hdr_valid  (tx_hdr_valid),
    .link_hdr        (tx_hdr)
  );

  pob_rx_queue u_rx_queue (
    .clk           (core_clock),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .accept        (accept),
    .send          (send),
    .data_valid    (rx_data_valid),
    .data          (rx_data),
    .hdr_valid     (rx_hdr_valid),
    .hdr           (rx_hdr),
    .write_valid   (write_valid),
    .write_source  (write_source),
    .write_dest    (write_dest),
    .write_epoch   (write_epoch),
    .write_received(write_received),
    .credit_valid  (tx_credit_valid),
    .credit_dest   (tx_credit),
    .port_rx_valid (port_rx_valid),
    .port_rx_first (port_rx_first),
    .port_rx_header(port_rx_header),
    .port_rx_data  (port_rx_data),
    .port_rx_credit(port_rx_credit)
  );

  // fences and control lane
  pob_fence_unit u_fence_unit (
    .clk             (core_clock),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ctl_in_valid    (rx_ctl_valid),
    .ctl_in          (rx_ctl),
    .write_valid     (write_valid),
    .write_source    (write_source),
    .write_dest      (write_dest),
    .write_epoch     (write_epoch),
    .ctl_out_valid   (tx_ctl_valid),
    .ctl_out         (tx_ctl),
    .port_token_valid(port_token_valid),
    .port_token      (port_token),
    .port_flag_credit(port_flag_credit),
    .port_flag_valid (port_flag_valid),
    .port_tok_valid  (port_tok_valid),
    .port_tok_tag    (port_tok_tag),
    .accept          (accept),
    .send            (send),
    .link_error      (link_error),
    .link_status     (link_status)
  );

  // register port
  pob_csr u_csr (
    .reg_clk    (reg_clock),
    .reg_rst_n  (reg_reset_n),
    .core_reset_n(core_reset_reg_n),
    .csr_req    (csr_req),
    .csr_ack    (csr_ack),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata),
    .clk        (core_clock),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .link_status(link_status),
    .tx_write   (write_sent),
    .rx_write   (write_received),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready),
    .cfg_rdata  (cfg_rdata)
  );

  // port partitions
  pob_port u_port0 (
    .core_clk           (core_clk),
    .port_clk           (port0_clk),
    .scan_clk           (scan_clk),
    .core_rst_n         (port_core_rst_n[0]),
    .port_rst_n         (port0_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .dev_in_valid       (dev0_in_valid),
    .dev_in_ready       (dev0_in_ready),
    .dev_in_first       (dev0_in_first),
    .dev_in_header      (dev0_in_header),
    .dev_in_data        (dev0_in_data),
    .dev_out_valid      (dev0_out_valid),
    .dev_out_ready      (dev0_out_ready),
    .dev_out_first      (dev0_out_first),
    .dev_out_abort      (dev0_out_abort),
    .dev_out_header     (dev0_out_header),
    .dev_out_data       (dev0_out_data),
    .tx_req             (port_tx_req[0]),
    .tx_req_dest        (port_tx_req_dest[0]),
    .tx_grant           (port_tx_grant[0]),
    .tx_valid           (port_tx_valid[0]),
    .tx_header          (port_tx_header[0]),
    .tx_data            (port_tx_data[0]),
    .tx_flag_valid      (port_flag_valid[0]),
    .tx_flag_header     (port_flag_header[0]),
    .tx_flag_data       (port_flag_data[0]),
    .tx_flag_token_valid(port_token_valid[0]),
    .tx_flag_token      (port_token[0]),
    .tx_flag_credit     (port_flag_credit[0]),
    .rx_valid           (port_rx_valid[0]),
    .rx_first           (port_rx_first[0]),
    .rx_header          (port_rx_header[0]),
    .rx_data            (port_rx_data[0]),
    .rx_credit          (port_rx_credit[0]),
    .tok_valid          (port_tok_valid[0]),
    .tok_tag            (port_tok_tag),
    .cfg_valid          (cfg_valid[0]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ready          (cfg_ready[0]),
    .cfg_rdata          (cfg_rdata[0])
  );

  pob_port u_port1 (
    .core_clk           (core_clk),
    .port_clk           (port1_clk),
    .scan_clk           (scan_clk),
    .core_rst_n         (port_core_rst_n[1]),
    .port_rst_n         (port1_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .dev_in_valid       (dev1_in_valid),
    .dev_in_ready       (dev1_in_ready),
    .dev_in_first       (dev1_in_first),
    .dev_in_header      (dev1_in_header),
    .dev_in_data        (dev1_in_data),
    .dev_out_valid      (dev1_out_valid),
    .dev_out_ready      (dev1_out_ready),
    .dev_out_first      (dev1_out_first),
    .dev_out_abort      (dev1_out_abort),
    .dev_out_header     (dev1_out_header),
    .dev_out_data       (dev1_out_data),
    .tx_req             (port_tx_req[1]),
    .tx_req_dest        (port_tx_req_dest[1]),
    .tx_grant           (port_tx_grant[1]),
    .tx_valid           (port_tx_valid[1]),
    .tx_header          (port_tx_header[1]),
    .tx_data            (port_tx_data[1]),
    .tx_flag_valid      (port_flag_valid[1]),
    .tx_flag_header     (port_flag_header[1]),
    .tx_flag_data       (port_flag_data[1]),
    .tx_flag_token_valid(port_token_valid[1]),
    .tx_flag_token      (port_token[1]),
    .tx_flag_credit     (port_flag_credit[1]),
    .rx_valid           (port_rx_valid[1]),
    .rx_first           (port_rx_first[0]),
    .rx_header          (port_rx_header[0]),
    .rx_data            (port_rx_data[0]),
    .rx_credit          (port_rx_credit[1]),
    .tok_valid          (port_tok_valid[1]),
    .tok_tag            (port_tok_tag),
    .cfg_valid          (cfg_valid[1]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ready          (cfg_ready[1]),
    .cfg_rdata          (cfg_rdata[1])
  );

  pob_port u_port2 (
    .core_clk           (core_clk),
    .port_clk           (port2_clk),
    .scan_clk           (scan_clk),
    .core_rst_n         (port_core_rst_n[2]),
    .port_rst_n         (port2_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .dev_in_valid       (dev2_in_valid),
    .dev_in_ready       (dev2_in_ready),
    .dev_in_first       (dev2_in_first),
    .dev_in_header      (dev2_in_header),
    .dev_in_data        (dev2_in_data),
    .dev_out_valid      (dev2_out_valid),
    .dev_out_ready      (dev2_out_ready),
    .dev_out_first      (dev2_out_first),
    .dev_out_abort      (dev2_out_abort),
    .dev_out_header     (dev2_out_header),
    .dev_out_data       (dev2_out_data),
    .tx_req             (port_tx_req[2]),
    .tx_req_dest        (port_tx_req_dest[2]),
    .tx_grant           (port_tx_grant[2]),
    .tx_valid           (port_tx_valid[2]),
    .tx_header          (port_tx_header[2]),
    .tx_data            (port_tx_data[2]),
    .tx_flag_valid      (port_flag_valid[2]),
    .tx_flag_header     (port_flag_header[2]),
    .tx_flag_data       (port_flag_data[2]),
    .tx_flag_token_valid(port_token_valid[2]),
    .tx_flag_token      (port_token[2]),
    .tx_flag_credit     (port_flag_credit[2]),
    .rx_valid           (port_rx_valid[2]),
    .rx_first           (port_rx_first[0]),
    .rx_header          (port_rx_header[0]),
    .rx_data            (port_rx_data[0]),
    .rx_credit          (port_rx_credit[2]),
    .tok_valid          (port_tok_valid[2]),
    .tok_tag            (port_tok_tag),
    .cfg_valid          (cfg_valid[2]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ready          (cfg_ready[2]),
    .cfg_rdata          (cfg_rdata[2])
  );

  pob_port u_port3 (
    .core_clk           (core_clk),
    .port_clk           (port3_clk),
    .scan_clk           (scan_clk),
    .core_rst_n         (port_core_rst_n[3]),
    .port_rst_n         (port3_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16]),
    .dev_in_valid       (dev3_in_valid),
    .dev_in_ready       (dev3_in_ready),
    .dev_in_first       (dev3_in_first),
    .dev_in_header      (dev3_in_header),
    .dev_in_data        (dev3_in_data),
    .dev_out_valid      (dev3_out_valid),
    .dev_out_ready      (dev3_out_ready),
    .dev_out_first      (dev3_out_first),
    .dev_out_abort      (dev3_out_abort),
    .dev_out_header     (dev3_out_header),
    .dev_out_data       (dev3_out_data),
    .tx_req             (port_tx_req[3]),
    .tx_req_dest        (port_tx_req_dest[3]),
    .tx_grant           (port_tx_grant[3]),
    .tx_valid           (port_tx_valid[3]),
    .tx_header          (port_tx_header[3]),
    .tx_data            (port_tx_data[3]),
    .tx_flag_valid      (port_flag_valid[3]),
    .tx_flag_header     (port_flag_header[3]),
    .tx_flag_data       (port_flag_data[3]),
    .tx_flag_token_valid(port_token_valid[3]),
    .tx_flag_token      (port_token[3]),
    .tx_flag_credit     (port_flag_credit[3]),
    .rx_valid           (port_rx_valid[3]),
    .rx_first           (port_rx_first[0]),
    .rx_header          (port_rx_header[0]),
    .rx_data            (port_rx_data[0]),
    .rx_credit          (port_rx_credit[3]),
    .tok_valid          (port_tok_valid[3]),
    .tok_tag            (port_tok_tag),
    .cfg_valid          (cfg_valid[3]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ready          (cfg_ready[3]),
    .cfg_rdata          (cfg_rdata[3])
  );

  pob_port u_port4 (
    .core_clk           (core_clk),
    .port_clk           (port4_clk),
    .scan_clk           (scan_clk),
    .core_rst_n         (port_core_rst_n[4]),
    .port_rst_n         (port4_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[23:20]),
    .scan_out           (scan_out[23:20]),
    .dev_in_valid       (dev4_in_valid),
    .dev_in_ready       (dev4_in_ready),
    .dev_in_first       (dev4_in_first),
    .dev_in_header      (dev4_in_header),
    .dev_in_data        (dev4_in_data),
    .dev_out_valid      (dev4_out_valid),
    .dev_out_ready      (dev4_out_ready),
    .dev_out_first      (dev4_out_first),
    .dev_out_abort      (dev4_out_abort),
    .dev_out_header     (dev4_out_header),
    .dev_out_data       (dev4_out_data),
    .tx_req             (port_tx_req[4]),
    .tx_req_dest        (port_tx_req_dest[4]),
    .tx_grant           (port_tx_grant[4]),
    .tx_valid           (port_tx_valid[4]),
    .tx_header          (port_tx_header[4]),
    .tx_data            (port_tx_data[4]),
    .tx_flag_valid      (port_flag_valid[4]),
    .tx_flag_header     (port_flag_header[4]),
    .tx_flag_data       (port_flag_data[4]),
    .tx_flag_token_valid(port_token_valid[4]),
    .tx_flag_token      (port_token[4]),
    .tx_flag_credit     (port_flag_credit[4]),
    .rx_valid           (port_rx_valid[4]),
    .rx_first           (port_rx_first[1]),
    .rx_header          (port_rx_header[1]),
    .rx_data            (port_rx_data[1]),
    .rx_credit          (port_rx_credit[4]),
    .tok_valid          (port_tok_valid[4]),
    .tok_tag            (port_tok_tag),
    .cfg_valid          (cfg_valid[4]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ready          (cfg_ready[4]),
    .cfg_rdata          (cfg_rdata[4])
  );

  pob_port u_port5 (
    .core_clk           (core_clk),
    .port_clk           (port5_clk),
    .scan_clk           (scan_clk),
    .core_rst_n         (port_core_rst_n[5]),
    .port_rst_n         (port5_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24]),
    .dev_in_valid       (dev5_in_valid),
    .dev_in_ready       (dev5_in_ready),
    .dev_in_first       (dev5_in_first),
    .dev_in_header      (dev5_in_header),
    .dev_in_data        (dev5_in_data),
    .dev_out_valid      (dev5_out_valid),
    .dev_out_ready      (dev5_out_ready),
    .dev_out_first      (dev5_out_first),
    .dev_out_abort      (dev5_out_abort),
    .dev_out_header     (dev5_out_header),
    .dev_out_data       (dev5_out_data),
    .tx_req             (port_tx_req[5]),
    .tx_req_dest        (port_tx_req_dest[5]),
    .tx_grant           (port_tx_grant[5]),
    .tx_valid           (port_tx_valid[5]),
    .tx_header          (port_tx_header[5]),
    .tx_data            (port_tx_data[5]),
    .tx_flag_valid      (port_flag_valid[5]),
    .tx_flag_header     (port_flag_header[5]),
    .tx_flag_data       (port_flag_data[5]),
    .tx_flag_token_valid(port_token_valid[5]),
    .tx_flag_token      (port_token[5]),
    .tx_flag_credit     (port_flag_credit[5]),
    .rx_valid           (port_rx_valid[5]),
    .rx_first           (port_rx_first[1]),
    .rx_header          (port_rx_header[1]),
    .rx_data            (port_rx_data[1]),
    .rx_credit          (port_rx_credit[5]),
    .tok_valid          (port_tok_valid[5]),
    .tok_tag            (port_tok_tag),
    .cfg_valid          (cfg_valid[5]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ready          (cfg_ready[5]),
    .cfg_rdata          (cfg_rdata[5])
  );

  pob_port u_port6 (
    .core_clk           (core_clk),
    .port_clk           (port6_clk),
    .scan_clk           (scan_clk),
    .core_rst_n         (port_core_rst_n[6]),
    .port_rst_n         (port6_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[31:28]),
    .scan_out           (scan_out[31:28]),
    .dev_in_valid       (dev6_in_valid),
    .dev_in_ready       (dev6_in_ready),
    .dev_in_first       (dev6_in_first),
    .dev_in_header      (dev6_in_header),
    .dev_in_data        (dev6_in_data),
    .dev_out_valid      (dev6_out_valid),
    .dev_out_ready      (dev6_out_ready),
    .dev_out_first      (dev6_out_first),
    .dev_out_abort      (dev6_out_abort),
    .dev_out_header     (dev6_out_header),
    .dev_out_data       (dev6_out_data),
    .tx_req             (port_tx_req[6]),
    .tx_req_dest        (port_tx_req_dest[6]),
    .tx_grant           (port_tx_grant[6]),
    .tx_valid           (port_tx_valid[6]),
    .tx_header          (port_tx_header[6]),
    .tx_data            (port_tx_data[6]),
    .tx_flag_valid      (port_flag_valid[6]),
    .tx_flag_header     (port_flag_header[6]),
    .tx_flag_data       (port_flag_data[6]),
    .tx_flag_token_valid(port_token_valid[6]),
    .tx_flag_token      (port_token[6]),
    .tx_flag_credit     (port_flag_credit[6]),
    .rx_valid           (port_rx_valid[6]),
    .rx_first           (port_rx_first[1]),
    .rx_header          (port_rx_header[1]),
    .rx_data            (port_rx_data[1]),
    .rx_credit          (port_rx_credit[6]),
    .tok_valid          (port_tok_valid[6]),
    .tok_tag            (port_tok_tag),
    .cfg_valid          (cfg_valid[6]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ready          (cfg_ready[6]),
    .cfg_rdata          (cfg_rdata[6])
  );

  pob_port u_port7 (
    .core_clk           (core_clk),
    .port_clk           (port7_clk),
    .scan_clk           (scan_clk),
    .core_rst_n         (port_core_rst_n[7]),
    .port_rst_n         (port7_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[35:32]),
    .scan_out           (scan_out[35:32]),
    .dev_in_valid       (dev7_in_valid),
    .dev_in_ready       (dev7_in_ready),
    .dev_in_first       (dev7_in_first),
    .dev_in_header      (dev7_in_header),
    .dev_in_data        (dev7_in_data),
    .dev_out_valid      (dev7_out_valid),
    .dev_out_ready      (dev7_out_ready),
    .dev_out_first      (dev7_out_first),
    .dev_out_abort      (dev7_out_abort),
    .dev_out_header     (dev7_out_header),
    .dev_out_data       (dev7_out_data),
    .tx_req             (port_tx_req[7]),
    .tx_req_dest        (port_tx_req_dest[7]),
    .tx_grant           (port_tx_grant[7]),
    .tx_valid           (port_tx_valid[7]),
    .tx_header          (port_tx_header[7]),
    .tx_data            (port_tx_data[7]),
    .tx_flag_valid      (port_flag_valid[7]),
    .tx_flag_header     (port_flag_header[7]),
    .tx_flag_data       (port_flag_data[7]),
    .tx_flag_token_valid(port_token_valid[7]),
    .tx_flag_token      (port_token[7]),
    .tx_flag_credit     (port_flag_credit[7]),
    .rx_valid           (port_rx_valid[7]),
    .rx_first           (port_rx_first[1]),
    .rx_header          (port_rx_header[1]),
    .rx_data            (port_rx_data[1]),
    .rx_credit          (port_rx_credit[7]),
    .tok_valid          (port_tok_valid[7]),
    .tok_tag            (port_tok_tag),
    .cfg_valid          (cfg_valid[7]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ready          (cfg_ready[7]),
    .cfg_rdata          (cfg_rdata[7])
  );

endmodule
