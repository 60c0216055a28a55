`timescale 1ns / 1ps

module pob_reset_x_tb #(
  parameter string LEVEL = "pob_port"
);

  localparam int PORTS = LEVEL == "pob_top" ? 8 : 1;
  localparam int SETTLED = 600;
  localparam int ALONE = 200;

  logic             core_clk = 0;
  logic [PORTS-1:0] port_clk = '0;
  logic             reg_clk = 0;
  logic             core_rst_n = 0;
  logic [PORTS-1:0] port_rst_n = '0;
  logic             reg_rst_n = 0;

  bit    checking = 0;
  int    cycle = 0;
  int    unknown = 0;
  int    checked = 0;
  string phase = "all resets";
  bit    reported [string];
  event  finishing;

  // clocks at their periods, the port clocks out of phase with each other
  always #0.4705 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;
  for (genvar k = 0; k < PORTS; k++) begin : g_port_clock
    initial begin
      #(0.5 + 0.113 * k);
      forever #0.5 port_clk[k] = ~port_clk[k];
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  function automatic void expect_known(string name, bit is_unknown);
    if (checking && is_unknown) begin
      unknown++;
      if (!reported.exists(name)) begin
        reported[name] = 1;
        $display("FAIL %s unknown at core cycle %0d (%s)", name, cycle, phase);
      end
    end
  endfunction

  function automatic void note_data(string name, bit is_unknown);
    if (is_unknown) begin
      $display("note: %s unknown at the end, left out as a field of its valid or request", name);
    end
  endfunction

  // Inputs idle: valid, first, grant and credit inputs low, ready inputs
  // high, and every field that the interface reads only with its valid left
  // unknown. Checked outputs: *_valid, *_ready, *_req, *_first, *_abort,
  // *_credit, *_ack, and tx_header and tx_data, which the interface holds at
  // zero between half-lines. Left out: destinations, headers, data, tokens
  // and read data, which the interface reads only with their request, valid
  // or ready, and scan_out.
  if (LEVEL == "pob_top") begin : g_top
    logic [7:0]  dev_in_ready;
    logic [7:0]  dev_out_valid;
    logic [7:0]  dev_out_first;
    logic [7:0]  dev_out_abort;
    logic [7:0][63:0]  dev_out_header;
    logic [7:0][127:0] dev_out_data;
    logic        link_tx_data_valid;
    logic [255:0] link_tx_data;
    logic        link_tx_hdr_valid;
    logic [63:0] link_tx_hdr;
    logic        link_tx_ctl_valid;
    logic [39:0] link_tx_ctl;
    logic        link_tx_credit_valid;
    logic [2:0]  link_tx_credit;
    logic        csr_ack;
    logic [31:0] csr_rdata;
    logic [35:0] scan_out;

    pob_top dut (
      .core_clk            (core_clk),
      .core_rst_n          (core_rst_n),
      .port0_clk           (port_clk[0]),
      .port1_clk           (port_clk[1]),
      .port2_clk           (port_clk[2]),
      .port3_clk           (port_clk[3]),
      .port4_clk           (port_clk[4]),
      .port5_clk           (port_clk[5]),
      .port6_clk           (port_clk[6]),
      .port7_clk           (port_clk[7]),
      .port0_rst_n         (port_rst_n[0]),
      .port1_rst_n         (port_rst_n[1]),
      .port2_rst_n         (port_rst_n[2]),
      .port3_rst_n         (port_rst_n[3]),
      .port4_rst_n         (port_rst_n[4]),
      .port5_rst_n         (port_rst_n[5]),
      .port6_rst_n         (port_rst_n[6]),
      .port7_rst_n         (port_rst_n[7]),
      .reg_clk             (reg_clk),
      .reg_rst_n           (reg_rst_n),
      .scan_clk            (1'b0),
      .scan_en             (1'b0),
      .test_mode           (1'b0),
      .scan_in             ('x),
      .scan_out            (scan_out),
      .link_tx_data_valid  (link_tx_data_valid),
      .link_tx_data        (link_tx_data),
      .link_tx_hdr_valid   (link_tx_hdr_valid),
      .link_tx_hdr         (link_tx_hdr),
      .link_tx_ctl_valid   (link_tx_ctl_valid),
      .link_tx_ctl         (link_tx_ctl),
      .link_tx_credit_valid(link_tx_credit_valid),
      .link_tx_credit      (link_tx_credit),
      .link_rx_data_valid  (1'b0),
      .link_rx_data        ('x),
      .link_rx_hdr_valid   (1'b0),
      .link_rx_hdr         ('x),
      .link_rx_ctl_valid   (1'b0),
      .link_rx_ctl         ('x),
      .link_rx_credit_valid(1'b0),
      .link_rx_credit      ('x),
      .dev0_in_valid       (1'b0),
      .dev0_in_ready       (dev_in_ready[0]),
      .dev0_in_first       (1'b0),
      .dev0_in_header      ('x),
      .dev0_in_data        ('x),
      .dev0_out_valid      (dev_out_valid[0]),
      .dev0_out_ready      (1'b1),
      .dev0_out_first      (dev_out_first[0]),
      .dev0_out_abort      (dev_out_abort[0]),
      .dev0_out_header     (dev_out_header[0]),
      .dev0_out_data       (dev_out_data[0]),
      .dev1_in_valid       (1'b0),
      .dev1_in_ready       (dev_in_ready[1]),
      .dev1_in_first       (1'b0),
      .dev1_in_header      ('x),
      .dev1_in_data        ('x),
      .dev1_out_valid      (dev_out_valid[1]),
      .dev1_out_ready      (1'b1),
      .dev1_out_first      (dev_out_first[1]),
      .dev1_out_abort      (dev_out_abort[1]),
      .dev1_out_header     (dev_out_header[1]),
      .dev1_out_data       (dev_out_data[1]),
      .dev2_in_valid       (1'b0),
      .dev2_in_ready       (dev_in_ready[2]),
      .dev2_in_first       (1'b0),
      .dev2_in_header      ('x),
      .dev2_in_data        ('x),
      .dev2_out_valid      (dev_out_valid[2]),
      .dev2_out_ready      (1'b1),
      .dev2_out_first      (dev_out_first[2]),
      .dev2_out_abort      (dev_out_abort[2]),
      .dev2_out_header     (dev_out_header[2]),
      .dev2_out_data       (dev_out_data[2]),
      .dev3_in_valid       (1'b0),
      .dev3_in_ready       (dev_in_ready[3]),
      .dev3_in_first       (1'b0),
      .dev3_in_header      ('x),
      .dev3_in_data        ('x),
      .dev3_out_valid      (dev_out_valid[3]),
      .dev3_out_ready      (1'b1),
      .dev3_out_first      (dev_out_first[3]),
      .dev3_out_abort      (dev_out_abort[3]),
      .dev3_out_header     (dev_out_header[3]),
      .dev3_out_data       (dev_out_data[3]),
      .dev4_in_valid       (1'b0),
      .dev4_in_ready       (dev_in_ready[4]),
      .dev4_in_first       (1'b0),
      .dev4_in_header      ('x),
      .dev4_in_data        ('x),
      .dev4_out_valid      (dev_out_valid[4]),
      .dev4_out_ready      (1'b1),
      .dev4_out_first      (dev_out_first[4]),
      .dev4_out_abort      (dev_out_abort[4]),
      .dev4_out_header     (dev_out_header[4]),
      .dev4_out_data       (dev_out_data[4]),
      .dev5_in_valid       (1'b0),
      .dev5_in_ready       (dev_in_ready[5]),
      .dev5_in_first       (1'b0),
      .dev5_in_header      ('x),
      .dev5_in_data        ('x),
      .dev5_out_valid      (dev_out_valid[5]),
      .dev5_out_ready      (1'b1),
      .dev5_out_first      (dev_out_first[5]),
      .dev5_out_abort      (dev_out_abort[5]),
      .dev5_out_header     (dev_out_header[5]),
      .dev5_out_data       (dev_out_data[5]),
      .dev6_in_valid       (1'b0),
      .dev6_in_ready       (dev_in_ready[6]),
      .dev6_in_first       (1'b0),
      .dev6_in_header      ('x),
      .dev6_in_data        ('x),
      .dev6_out_valid      (dev_out_valid[6]),
      .dev6_out_ready      (1'b1),
      .dev6_out_first      (dev_out_first[6]),
      .dev6_out_abort      (dev_out_abort[6]),
      .dev6_out_header     (dev_out_header[6]),
      .dev6_out_data       (dev_out_data[6]),
      .dev7_in_valid       (1'b0),
      .dev7_in_ready       (dev_in_ready[7]),
      .dev7_in_first       (1'b0),
      .dev7_in_header      ('x),
      .dev7_in_data        ('x),
      .dev7_out_valid      (dev_out_valid[7]),
      .dev7_out_ready      (1'b1),
      .dev7_out_first      (dev_out_first[7]),
      .dev7_out_abort      (dev_out_abort[7]),
      .dev7_out_header     (dev_out_header[7]),
      .dev7_out_data       (dev_out_data[7]),
      .csr_req             (1'b0),
      .csr_ack             (csr_ack),
      .csr_write           (1'bx),
      .csr_addr            ('x),
      .csr_wdata           ('x),
      .csr_rdata           (csr_rdata)
    );

    always @(negedge core_clk) begin
      for (int k = 0; k < 8; k++) begin
        expect_known($sformatf("dev%0d_in_ready", k), $isunknown(dev_in_ready[k]));
        expect_known($sformatf("dev%0d_out_valid", k), $isunknown(dev_out_valid[k]));
        expect_known($sformatf("dev%0d_out_first", k), $isunknown(dev_out_first[k]));
        expect_known($sformatf("dev%0d_out_abort", k), $isunknown(dev_out_abort[k]));
      end
      expect_known("link_tx_data_valid", $isunknown(link_tx_data_valid));
      expect_known("link_tx_hdr_valid", $isunknown(link_tx_hdr_valid));
      expect_known("link_tx_ctl_valid", $isunknown(link_tx_ctl_valid));
      expect_known("link_tx_credit_valid", $isunknown(link_tx_credit_valid));
      expect_known("csr_ack", $isunknown(csr_ack));
      if (checking) begin
        checked++;
      end
    end

    always @(finishing) begin
      for (int k = 0; k < 8; k++) begin
        note_data($sformatf("dev%0d_out_header", k), $isunknown(dev_out_header[k]));
        note_data($sformatf("dev%0d_out_data", k), $isunknown(dev_out_data[k]));
      end
      note_data("link_tx_data", $isunknown(link_tx_data));
      note_data("link_tx_hdr", $isunknown(link_tx_hdr));
      note_data("link_tx_ctl", $isunknown(link_tx_ctl));
      note_data("link_tx_credit", $isunknown(link_tx_credit));
      note_data("csr_rdata", $isunknown(csr_rdata));
    end
  end else begin : g_port
    logic         dev_in_ready;
    logic         dev_out_valid;
    logic         dev_out_first;
    logic         dev_out_abort;
    logic [63:0]  dev_out_header;
    logic [127:0] dev_out_data;
    logic         tx_req;
    logic [2:0]   tx_req_dest;
    logic         tx_valid;
    logic [63:0]  tx_header;
    logic [255:0] tx_data;
    logic         tx_flag_valid;
    logic [63:0]  tx_flag_header;
    logic [127:0] tx_flag_data;
    logic         tx_flag_token_valid;
    logic [21:0]  tx_flag_token;
    logic         rx_credit;
    logic         cfg_ready;
    logic [31:0]  cfg_rdata;
    logic [3:0]   scan_out;

    // the top drives core_rst_n from a register on core_clk
    pob_port dut (
      .core_clk           (core_clk),
      .port_clk           (port_clk[0]),
      .scan_clk           (1'b0),
      .core_rst_n         (core_rst_n),
      .port_rst_n         (port_rst_n[0]),
      .scan_en            (1'b0),
      .test_mode          (1'b0),
      .scan_in            ('x),
      .scan_out           (scan_out),
      .dev_in_valid       (1'b0),
      .dev_in_ready       (dev_in_ready),
      .dev_in_first       (1'b0),
      .dev_in_header      ('x),
      .dev_in_data        ('x),
      .dev_out_valid      (dev_out_valid),
      .dev_out_ready      (1'b1),
      .dev_out_first      (dev_out_first),
      .dev_out_abort      (dev_out_abort),
      .dev_out_header     (dev_out_header),
      .dev_out_data       (dev_out_data),
      .tx_req             (tx_req),
      .tx_req_dest        (tx_req_dest),
      .tx_grant           (1'b0),
      .tx_valid           (tx_valid),
      .tx_header          (tx_header),
      .tx_data            (tx_data),
      .tx_flag_valid      (tx_flag_valid),
      .tx_flag_header     (tx_flag_header),
      .tx_flag_data       (tx_flag_data),
      .tx_flag_token_valid(tx_flag_token_valid),
      .tx_flag_token      (tx_flag_token),
      .tx_flag_credit     (1'b0),
      .rx_valid           (1'b0),
      .rx_first           (1'b0),
      .rx_header          ('x),
      .rx_data            ('x),
      .rx_credit          (rx_credit),
      .tok_valid          (1'b0),
      .tok_tag            ('x),
      .cfg_valid          (1'b0),
      .cfg_write          (1'bx),
      .cfg_addr           ('x),
      .cfg_wdata          ('x),
      .cfg_ready          (cfg_ready),
      .cfg_rdata          (cfg_rdata)
    );

    always @(negedge core_clk) begin
      expect_known("dev_in_ready", $isunknown(dev_in_ready));
      expect_known("dev_out_valid", $isunknown(dev_out_valid));
      expect_known("dev_out_first", $isunknown(dev_out_first));
      expect_known("dev_out_abort", $isunknown(dev_out_abort));
      expect_known("tx_req", $isunknown(tx_req));
      expect_known("tx_valid", $isunknown(tx_valid));
      expect_known("tx_header", $isunknown(tx_header));
      expect_known("tx_data", $isunknown(tx_data));
      expect_known("tx_flag_valid", $isunknown(tx_flag_valid));
      expect_known("tx_flag_token_valid", $isunknown(tx_flag_token_valid));
      expect_known("rx_credit", $isunknown(rx_credit));
      expect_known("cfg_ready", $isunknown(cfg_ready));
      if (checking) begin
        checked++;
      end
    end

    always @(finishing) begin
      note_data("tx_req_dest", $isunknown(tx_req_dest));
      note_data("dev_out_header", $isunknown(dev_out_header));
      note_data("dev_out_data", $isunknown(dev_out_data));
      note_data("tx_flag_header", $isunknown(tx_flag_header));
      note_data("tx_flag_data", $isunknown(tx_flag_data));
      note_data("tx_flag_token", $isunknown(tx_flag_token));
      note_data("cfg_rdata", $isunknown(cfg_rdata));
    end
  end

  // minimum reset lengths: core 64 core cycles, port 32 port
  // cycles and 32 core cycles, register port 16 register cycles
  task automatic core_reset();
    core_rst_n <= 0;
    repeat (64) @(posedge core_clk);
    core_rst_n <= 1;
  endtask

  task automatic port_reset(int port);
    port_rst_n[port] <= 0;
    fork
      repeat (32) @(posedge port_clk[port]);
      repeat (32) @(posedge core_clk);
    join
    port_rst_n[port] <= 1;
  endtask

  task automatic reg_reset();
    reg_rst_n <= 0;
    repeat (16) @(posedge reg_clk);
    @(posedge core_clk);
    reg_rst_n <= 1;
  endtask

  initial begin
    // every reset from the start, each released after its own length
    @(posedge core_clk);
    fork
      core_reset();
      if (LEVEL == "pob_top") begin
        reg_reset();
      end
    join_none
    for (int k = 0; k < PORTS; k++) begin
      fork
        automatic int port = k;
        port_reset(port);
      join_none
    end
    wait fork;
    @(posedge core_clk);
    phase = "after all resets";
    checking = 1;
    repeat (SETTLED) @(posedge core_clk);

    // then each reset alone
    phase = "core reset alone";
    core_reset();
    repeat (ALONE) @(posedge core_clk);
    for (int k = 0; k < PORTS; k++) begin
      phase = $sformatf("port %0d reset alone", k);
      port_reset(k);
      repeat (ALONE) @(posedge core_clk);
    end
    if (LEVEL == "pob_top") begin
      phase = "register reset alone";
      reg_reset();
      repeat (ALONE) @(posedge core_clk);
    end

    -> finishing;
    #1;
    if (unknown == 0) begin
      $display("RESET X PASS: %s, %0d core cycles checked", LEVEL, checked);
    end else begin
      $display("RESET X FAIL: %s, %0d unknown output values in %0d core cycles", LEVEL, unknown, checked);
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
