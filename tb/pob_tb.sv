`timescale 1ns / 1ps

module pob_tb;

  import pob_ref_model_pkg::*;
  import pob_tb_pkg::*;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int PORT_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 16;
  localparam logic [31:0] ID_VALUE = 32'h504F_4201;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] LINK_STATUS = 16'h0004;
  localparam logic [15:0] TX_WRITES = 16'h0008;
  localparam logic [15:0] RX_WRITES = 16'h000C;
  localparam logic [15:0] SCRATCH = 16'h0010;

  realtime core_period = 0.941;
  realtime core_high = 0.470;
  realtime watchdog_ns = 20_000.0;
  string test_name = "workload";
  int unsigned seed = 1;

  logic core_clk;
  logic reg_clk;
  logic scan_clk = 0;
  logic port_clk [8];
  logic functional_core_clk = 0;
  logic functional_reg_clk = 0;
  logic functional_port_clk [8];
  bit   functional_clocks = 1;
  bit   scan_clocks = 0;
  logic test_mode = 0;
  logic core_rst_n = 0;
  logic bridge_core_rst_n = 1;
  logic reg_rst_n = 0;
  logic port_rst_n [8];

  logic         dev_in_valid [8];
  logic         dev_in_ready [8];
  logic         dev_in_first [8];
  logic [63:0]  dev_in_header [8];
  logic [127:0] dev_in_data [8];
  logic         dev_out_valid [8];
  logic         dev_out_ready [8];
  logic         dev_out_first [8];
  logic         dev_out_abort [8];
  logic [63:0]  dev_out_header [8];
  logic [127:0] dev_out_data [8];

  logic         link_tx_data_valid;
  logic [255:0] link_tx_data;
  logic         link_tx_hdr_valid;
  logic [63:0]  link_tx_hdr;
  logic         link_tx_ctl_valid;
  logic [39:0]  link_tx_ctl;
  logic         link_tx_credit_valid;
  logic [2:0]   link_tx_credit;
  logic         link_rx_data_valid;
  logic [255:0] link_rx_data;
  logic         link_rx_hdr_valid;
  logic [63:0]  link_rx_hdr;
  logic         link_rx_ctl_valid;
  logic [39:0]  link_rx_ctl;
  logic         link_rx_credit_valid;
  logic [2:0]   link_rx_credit;

  logic        csr_req;
  logic        csr_ack;
  logic        csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;
  logic [35:0] scan_out;

  // clocks

  // the high phase is rounded to the picosecond and the low phase takes the rest, so that the
  // period is exact at the time precision
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = real'(int'(core_period * 500.0)) / 1000.0;
  end

  always begin
    #(core_period - core_high) functional_core_clk = functional_clocks;
    #(core_high) functional_core_clk = 0;
  end
  always #5.0 functional_reg_clk = !functional_reg_clk && functional_clocks;

  // port clocks are spaced by an eighth of their period, so that a rising edge of one
  // falls on a falling edge of another and the simulator has fewer time steps to evaluate
  for (genvar n = 0; n < 8; n++) begin : gen_port_clock
    initial begin
      functional_port_clk[n] = 0;
      port_rst_n[n] = 0;
      #(0.125 * n);
      forever #0.5 functional_port_clk[n] = !functional_port_clk[n] && functional_clocks;
    end
  end

  always begin
    wait (scan_clocks);
    #5.0 scan_clk = 1;
    #5.0 scan_clk = 0;
  end

  // the models and tasks of the bench run on scan_clk while the functional clocks are stopped
  assign core_clk = functional_core_clk | scan_clk;
  assign reg_clk = functional_reg_clk | scan_clk;

  for (genvar n = 0; n < 8; n++) begin : gen_bench_port_clock
    assign port_clk[n] = functional_port_clk[n] | scan_clk;
  end

  int port_edges [8] = '{default: 0};
  int reg_edges = 0;

  always @(posedge reg_clk)
    reg_edges++;

  for (genvar n = 0; n < 8; n++) begin : gen_port_edges
    always @(posedge port_clk[n])
      port_edges[n]++;
  end

  // design under test

  pob_top dut (
    .core_clk(functional_core_clk),
    .core_rst_n(core_rst_n && bridge_core_rst_n),
    .port0_clk(functional_port_clk[0]),
    .port1_clk(functional_port_clk[1]),
    .port2_clk(functional_port_clk[2]),
    .port3_clk(functional_port_clk[3]),
    .port4_clk(functional_port_clk[4]),
    .port5_clk(functional_port_clk[5]),
    .port6_clk(functional_port_clk[6]),
    .port7_clk(functional_port_clk[7]),
    .port0_rst_n(port_rst_n[0]),
    .port1_rst_n(port_rst_n[1]),
    .port2_rst_n(port_rst_n[2]),
    .port3_rst_n(port_rst_n[3]),
    .port4_rst_n(port_rst_n[4]),
    .port5_rst_n(port_rst_n[5]),
    .port6_rst_n(port_rst_n[6]),
    .port7_rst_n(port_rst_n[7]),
    .reg_clk(functional_reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(36'b0),
    .scan_out(scan_out),
    .link_tx_data_valid(link_tx_data_valid),
    .link_tx_data(link_tx_data),
    .link_tx_hdr_valid(link_tx_hdr_valid),
    .link_tx_hdr(link_tx_hdr),
    .link_tx_ctl_valid(link_tx_ctl_valid),
    .link_tx_ctl(link_tx_ctl),
    .link_tx_credit_valid(link_tx_credit_valid),
    .link_tx_credit(link_tx_credit),
    .link_rx_data_valid(link_rx_data_valid),
    .link_rx_data(link_rx_data),
    .link_rx_hdr_valid(link_rx_hdr_valid),
    .link_rx_hdr(link_rx_hdr),
    .link_rx_ctl_valid(link_rx_ctl_valid),
    .link_rx_ctl(link_rx_ctl),
    .link_rx_credit_valid(link_rx_credit_valid),
    .link_rx_credit(link_rx_credit),
    .dev0_in_valid(dev_in_valid[0]),
    .dev0_in_ready(dev_in_ready[0]),
    .dev0_in_first(dev_in_first[0]),
    .dev0_in_header(dev_in_header[0]),
    .dev0_in_data(dev_in_data[0]),
    .dev0_out_valid(dev_out_valid[0]),
    .dev0_out_ready(dev_out_ready[0]),
    .dev0_out_first(dev_out_first[0]),
    .dev0_out_abort(dev_out_abort[0]),
    .dev0_out_header(dev_out_header[0]),
    .dev0_out_data(dev_out_data[0]),
    .dev1_in_valid(dev_in_valid[1]),
    .dev1_in_ready(dev_in_ready[1]),
    .dev1_in_first(dev_in_first[1]),
    .dev1_in_header(dev_in_header[1]),
    .dev1_in_data(dev_in_data[1]),
    .dev1_out_valid(dev_out_valid[1]),
    .dev1_out_ready(dev_out_ready[1]),
    .dev1_out_first(dev_out_first[1]),
    .dev1_out_abort(dev_out_abort[1]),
    .dev1_out_header(dev_out_header[1]),
    .dev1_out_data(dev_out_data[1]),
    .dev2_in_valid(dev_in_valid[2]),
    .dev2_in_ready(dev_in_ready[2]),
    .dev2_in_first(dev_in_first[2]),
    .dev2_in_header(dev_in_header[2]),
    .dev2_in_data(dev_in_data[2]),
    .dev2_out_valid(dev_out_valid[2]),
    .dev2_out_ready(dev_out_ready[2]),
    .dev2_out_first(dev_out_first[2]),
    .dev2_out_abort(dev_out_abort[2]),
    .dev2_out_header(dev_out_header[2]),
    .dev2_out_data(dev_out_data[2]),
    .dev3_in_valid(dev_in_valid[3]),
    .dev3_in_ready(dev_in_ready[3]),
    .dev3_in_first(dev_in_first[3]),
    .dev3_in_header(dev_in_header[3]),
    .dev3_in_data(dev_in_data[3]),
    .dev3_out_valid(dev_out_valid[3]),
    .dev3_out_ready(dev_out_ready[3]),
    .dev3_out_first(dev_out_first[3]),
    .dev3_out_abort(dev_out_abort[3]),
    .dev3_out_header(dev_out_header[3]),
    .dev3_out_data(dev_out_data[3]),
    .dev4_in_valid(dev_in_valid[4]),
    .dev4_in_ready(dev_in_ready[4]),
    .dev4_in_first(dev_in_first[4]),
    .dev4_in_header(dev_in_header[4]),
    .dev4_in_data(dev_in_data[4]),
    .dev4_out_valid(dev_out_valid[4]),
    .dev4_out_ready(dev_out_ready[4]),
    .dev4_out_first(dev_out_first[4]),
    .dev4_out_abort(dev_out_abort[4]),
    .dev4_out_header(dev_out_header[4]),
    .dev4_out_data(dev_out_data[4]),
    .dev5_in_valid(dev_in_valid[5]),
    .dev5_in_ready(dev_in_ready[5]),
    .dev5_in_first(dev_in_first[5]),
    .dev5_in_header(dev_in_header[5]),
    .dev5_in_data(dev_in_data[5]),
    .dev5_out_valid(dev_out_valid[5]),
    .dev5_out_ready(dev_out_ready[5]),
    .dev5_out_first(dev_out_first[5]),
    .dev5_out_abort(dev_out_abort[5]),
    .dev5_out_header(dev_out_header[5]),
    .dev5_out_data(dev_out_data[5]),
    .dev6_in_valid(dev_in_valid[6]),
    .dev6_in_ready(dev_in_ready[6]),
    .dev6_in_first(dev_in_first[6]),
    .dev6_in_header(dev_in_header[6]),
    .dev6_in_data(dev_in_data[6]),
    .dev6_out_valid(dev_out_valid[6]),
    .dev6_out_ready(dev_out_ready[6]),
    .dev6_out_first(dev_out_first[6]),
    .dev6_out_abort(dev_out_abort[6]),
    .dev6_out_header(dev_out_header[6]),
    .dev6_out_data(dev_out_data[6]),
    .dev7_in_valid(dev_in_valid[7]),
    .dev7_in_ready(dev_in_ready[7]),
    .dev7_in_first(dev_in_first[7]),
    .dev7_in_header(dev_in_header[7]),
    .dev7_in_data(dev_in_data[7]),
    .dev7_out_valid(dev_out_valid[7]),
    .dev7_out_ready(dev_out_ready[7]),
    .dev7_out_first(dev_out_first[7]),
    .dev7_out_abort(dev_out_abort[7]),
    .dev7_out_header(dev_out_header[7]),
    .dev7_out_data(dev_out_data[7]),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata)
  );

  // testbench models

  pob_peer u_peer (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_tx_data_valid(link_tx_data_valid),
    .link_tx_data(link_tx_data),
    .link_tx_hdr_valid(link_tx_hdr_valid),
    .link_tx_hdr(link_tx_hdr),
    .link_tx_ctl_valid(link_tx_ctl_valid),
    .link_tx_ctl(link_tx_ctl),
    .link_tx_credit_valid(link_tx_credit_valid),
    .link_tx_credit(link_tx_credit),
    .link_rx_data_valid(link_rx_data_valid),
    .link_rx_data(link_rx_data),
    .link_rx_hdr_valid(link_rx_hdr_valid),
    .link_rx_hdr(link_rx_hdr),
    .link_rx_ctl_valid(link_rx_ctl_valid),
    .link_rx_ctl(link_rx_ctl),
    .link_rx_credit_valid(link_rx_credit_valid),
    .link_rx_credit(link_rx_credit)
  );

  pob_csr_host u_host (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .core_rst_n(core_rst_n && bridge_core_rst_n),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata)
  );

  for (genvar n = 0; n < 8; n++) begin : gen_device
    pob_device #(
      .PORT(n)
    ) u_device (
      .port_clk(port_clk[n]),
      .port_rst_n(port_rst_n[n]),
      .core_rst_n(core_rst_n),
      .in_valid(dev_in_valid[n]),
      .in_ready(dev_in_ready[n]),
      .in_first(dev_in_first[n]),
      .in_header(dev_in_header[n]),
      .in_data(dev_in_data[n]),
      .out_valid(dev_out_valid[n]),
      .out_ready(dev_out_ready[n]),
      .out_first(dev_out_first[n]),
      .out_abort(dev_out_abort[n]),
      .out_header(dev_out_header[n]),
      .out_data(dev_out_data[n])
    );
  end

  // waiting

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic port_cycles(int port, int count);
    repeat (count) @(posedge port_clk[port]);
  endtask

  task automatic wait_link_up(int limit);
    int waited;
    waited = 0;
    while (!(peer_link_up && dut_link_inputs_up) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!(peer_link_up && dut_link_inputs_up))
      model.fail($sformatf("no start exchange within %0d cycles", limit));
    core_cycles(8);
  endtask

  function automatic bit quiet();
    return local_backlog() == 0 && peer_backlog() == 0 && model.pending_count() == 0 && link_items == 0 &&
           peer_queued_lines == 0 && peer_waiting_flags == 0 && peer_held_tokens == 0;
  endfunction

  task automatic drain(int limit, string phase);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit && model.errors == 0) begin
      core_cycles(16);
      waited += 16;
    end
    if (!quiet() && model.errors == 0) begin
      model.fail($sformatf("%s: traffic did not drain in %0d cycles (device queues %0d, peer queues %0d, link %0d, peer lines %0d, peer flags %0d, held tokens %0d)",
                           phase, limit, local_backlog(), peer_backlog(), link_items, peer_queued_lines,
                           peer_waiting_flags, peer_held_tokens));
      model.report_pending(6);
    end
  endtask

  task automatic finish_test();
    if (model.errors == 0) begin
      $display("writes delivered %0d, lost to resets %0d, aborted %0d", model.delivered_count, model.lost_count,
               abort_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
    end
    $finish;
  endtask

  // resets

  task automatic assert_at_random_phase();
    #(0.001 * random_range(1, 900));
  endtask

  task automatic core_reset(int cycles);
    assert_at_random_phase();
    core_rst_n = 0;
    model.core_reset_start();
    core_cycles(cycles);
    #0.2;
    core_rst_n = 1;
    model.core_reset_end();
  endtask

  task automatic port_reset(int port, int cycles = PORT_RESET_CYCLES);
    int start;
    assert_at_random_phase();
    port_rst_n[port] = 0;
    start = port_edges[port];
    model.port_reset_start(port);
    core_cycles(cycles);
    wait (port_edges[port] >= start + cycles);
    #0.1;
    port_rst_n[port] = 1;
    model.port_reset_end(port);
  endtask

  task automatic reg_reset();
    assert_at_random_phase();
    reg_rst_n = 0;
    reg_cycles(REG_RESET_CYCLES);
    #0.3;
    reg_rst_n = 1;
  endtask

  // every reset at its minimum length, released each on its own
  task automatic all_resets();
    int start [8];
    int reg_start;
    assert_at_random_phase();
    core_rst_n = 0;
    reg_rst_n = 0;
    reg_start = reg_edges;
    foreach (port_rst_n[n]) begin
      port_rst_n[n] = 0;
      start[n] = port_edges[n];
    end
    model.core_reset_start();
    foreach (port_rst_n[n])
      model.port_reset_start(n);

    core_cycles(PORT_RESET_CYCLES);
    for (int n = 0; n < 8; n++) begin
      wait (port_edges[n] >= start[n] + PORT_RESET_CYCLES);
      #0.1;
      port_rst_n[n] = 1;
      model.port_reset_end(n);
    end

    core_cycles(CORE_RESET_CYCLES - PORT_RESET_CYCLES);
    #0.2;
    core_rst_n = 1;
    model.core_reset_end();

    wait (reg_edges >= reg_start + REG_RESET_CYCLES);
    #0.3;
    reg_rst_n = 1;
  endtask

  // the functional clocks stop before test_mode rises and scan_clk starts only after it, so
  // that the static pin never changes while a clock runs
  task automatic enter_test_mode();
    functional_clocks = 0;
    #10.0;
    test_mode = 1;
    #10.0;
    bridge_core_rst_n = 1;
    scan_clocks = 1;
  endtask

  // a core reset at the bridge's pin alone, cut after two core_clk edges by the stop of the
  // clocks for test mode. Its synchronizer and the two distribution stages have then reached
  // no register, and test_mode must hold it inactive from there on, so that every window,
  // counter and credit is kept.
  task automatic enter_test_mode_in_reset();
    @(negedge functional_core_clk);
    bridge_core_rst_n = 0;
    repeat (2) @(posedge functional_core_clk);
    enter_test_mode();
  endtask

  // ready must still be low in the first port cycle after a reset ends
  task automatic check_ready_after_reset(int port, string reset_name);
    @(posedge port_clk[port]);
    if (dev_in_ready[port])
      model.fail($sformatf("dev%0d_in_ready is high in the first cycle after %s ends", port, reset_name));
  endtask

  for (genvar n = 0; n < 8; n++) begin : gen_reset_check
    always @(posedge core_rst_n)
      check_ready_after_reset(n, "core_rst_n");

    always @(posedge port_rst_n[n])
      check_ready_after_reset(n, $sformatf("port%0d_rst_n", n));
  end

  // registers

  function automatic logic [15:0] window_register(int port, int w, int offset);
    return 16'(16'h1000 + 16'h0400 * port + 16'h0020 * w + offset);
  endfunction

  function automatic logic [15:0] port_register(int port, int offset);
    return 16'(16'h1000 + 16'h0400 * port + offset);
  endfunction

  // windows keep their reset base of zero and end at page w, so that window w takes page w
  // from the lower windows and a window costs at most two register writes
  task automatic open_window(int port, int w, int dest);
    if (w != 0)
      u_host.write(window_register(port, w, 'h8), 32'(w << 12));
    u_host.write(window_register(port, w, 'h10), 32'(1 | (dest << 4)));
  endtask

  task automatic open_windows(int port_mask, int dest_mask);
    for (int port = 0; port < 8; port++)
      if (port_mask[port])
        for (int dest = 0; dest < 8; dest++)
          if (dest_mask[dest])
            open_window(port, dest, dest);
  endtask

  // one window a port, the cheapest set that still reaches every destination
  task automatic open_single_windows(int shift);
    for (int port = 0; port < 8; port++)
      open_window(port, 0, (port + shift) % 8);
  endtask

  task automatic check_link_status(logic [31:0] expected);
    u_host.expect_read(LINK_STATUS, expected, 32'h1F, "LINK_STATUS");
  endtask

  task automatic check_counters(int port_mask);
    if (model.errors > 0)
      return;
    u_host.expect_read(TX_WRITES, captured_writes, '1, "TX_WRITES");
    u_host.expect_read(RX_WRITES, link_rx_writes, '1, "RX_WRITES");
    for (int port = 0; port < 8; port++)
      if (port_mask[port]) begin
        u_host.expect_read(port_register(port, 'h100), model.miss_count[port], '1,
                           $sformatf("MISS_COUNT of port %0d", port));
        u_host.expect_read(port_register(port, 'h108), model.write_count[port], '1,
                           $sformatf("WRITE_COUNT of port %0d", port));
      end
  endtask

  task automatic start_up();
    all_resets();
    wait_link_up(1200);
  endtask

  // traffic

  function automatic void local_traffic(int port, int count, int flag_percent, int miss_percent);
    int dest;
    int choices [$];
    for (int d = 0; d < 8; d++)
      if (reachable(port, d))
        choices.push_back(d);
    for (int i = 0; i < count; i++) begin
      dest = choices.size() > 0 ? choices[random_range(0, choices.size() - 1)] : -1;
      if (dest < 0 || chance(miss_percent))
        local_send(port, -1, 0, random_range(1, 4));
      else
        local_send(port, dest, chance(flag_percent), random_range(1, 4));
    end
  endfunction

  function automatic void peer_traffic(int port, int count, int flag_percent);
    for (int i = 0; i < count; i++)
      peer_send(port, random_range(0, 7), chance(flag_percent), random_range(1, 4));
  endfunction

  function automatic void mixed_traffic(int count, int flag_percent);
    for (int port = 0; port < 8; port++) begin
      local_traffic(port, count, flag_percent, 0);
      peer_traffic(port, count, flag_percent);
    end
  endfunction

  function automatic void set_link_delays(int writes, int controls, int credits);
    link_write_delay_max = writes;
    link_ctl_delay_max = controls;
    link_credit_delay_max = credits;
  endfunction

  task automatic flag_run(bit remote, int port, int dest, int data_writes, int flags);
    for (int i = 0; i < data_writes; i++)
      if (remote)
        peer_send(port, dest, 0, random_range(1, 4));
      else
        local_send(port, dest, 0, random_range(1, 4));
    for (int i = 0; i < flags; i++)
      if (remote)
        peer_send(port, dest, 1, 1);
      else
        local_send(port, dest, 1, 1);
  endtask

  // monitors

  int token_log_port = -1;
  int token_log [$];

  always @(posedge core_clk)
    if (link_tx_ctl_valid && link_tx_ctl[39:38] == 2'b10 && link_tx_ctl[2:0] == token_log_port)
      token_log.push_back(int'(link_tx_ctl[5:3]));

  task automatic wait_captured(int count, int limit);
    int waited;
    waited = 0;
    while (captured_writes < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  always @(posedge core_clk)
    if (model.errors >= model.max_messages) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", model.errors, test_name);
      $finish;
    end

  initial begin
    #1.0;
    while ($realtime < watchdog_ns)
      #100.0;
    model.fail($sformatf("watchdog: test %s still running at %0t", test_name, $realtime));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // delivery times at the device ports carry up to two cycles of jitter from the port clocks,
  // so the receive figure compares the mean of 16 deliveries at each end of the interval
  function automatic int receive_cycles();
    realtime first;
    realtime last;
    first = 0;
    last = 0;
    for (int i = 0; i < 16; i++) begin
      first += rx_delivered_at[i];
      last += rx_delivered_at[1000 + i];
    end
    return int'((last - first) / 16.0 / core_period);
  endfunction

  // sustained load for the throughput figures
  task automatic test_workload();
    longint tx_cycles;
    int rx_cycles;
    int waited;
    set_link_delays(6, 6, 6);
    start_up();
    open_windows(8'hFF, 8'hFF);

    tx_measure_from = captured_writes + 300;
    rx_measure_from = delivered_local_total + 300;
    for (int i = 0; i < 180; i++)
      for (int port = 0; port < 8; port++) begin
        local_send(port, (port + i) % 8, 0, 4);
        peer_send(port, (3 * port + i) % 8, 0, 4);
      end

    waited = 0;
    while ((tx_end_cycle < 0 || rx_delivered_at.size() < 1016) && waited < 12000 && model.errors == 0) begin
      core_cycles(10);
      waited += 10;
    end
    if (tx_end_cycle < 0 || rx_delivered_at.size() < 1016) begin
      model.fail($sformatf("the workload reached %0d writes on link_tx and %0d at the devices, short of 1,316 each",
                           captured_writes, delivered_local_total));
    end else begin
      tx_cycles = tx_end_cycle - tx_start_cycle;
      rx_cycles = receive_cycles();
      $display("FIGURE tx_cycles_per_kwrite %0d", tx_cycles);
      $display("FIGURE rx_cycles_per_kwrite %0d", rx_cycles);
      if (tx_cycles > 2000)
        model.fail($sformatf("1,000 writes took %0d cycles to leave on the link", tx_cycles));
      if (rx_cycles > 2000)
        model.fail($sformatf("1,000 writes took %0d cycles to reach the devices", rx_cycles));
    end

    drain(20000, "workload");
    check_counters(8'h81);
  endtask

  // a port copies a block to one destination and then writes its flag, while the link holds
  // back the last 40 writes of the block until the flag's fence token has passed them
  task automatic copy_then_flag(bit remote, int port, int dest, int writes);
    if (remote)
      hold_from_peer[port][dest] = sent_stream[port][dest] + writes - 40;
    else
      hold_from_local[port][dest] = captured_stream[port][dest] + writes - 40;
    for (int i = 0; i < writes; i++)
      if (remote)
        peer_send(port, dest, 0, 1);
      else
        local_send(port, dest, 0, 1);
    flag_run(remote, port, dest, 0, 1);
  endtask

  task automatic flags_in_a_row(int port, int dest);
    flag_run(0, port, dest, 1, 2);
    flag_run(1, port, dest, 1, 2);
    flag_run(0, port, dest, 3, 8);
    flag_run(1, port, dest, 3, 8);
    flag_run(0, port, dest, 0, 2);
    flag_run(1, port, dest, 0, 2);
    flag_run(0, port, dest, 2, 1);
    flag_run(1, port, dest, 2, 1);
  endtask

  // a port sends at most a line every four cycles and a destination port takes about one every
  // five, so the block copies run side by side
  task automatic test_fence();
    set_link_delays(40, 40, 12);
    start_up();
    open_window(1, 0, 3);
    open_window(4, 0, 6);
    open_window(5, 0, 1);
    open_window(0, 0, 0);
    open_window(0, 2, 2);

    copy_then_flag(0, 1, 3, 2048);
    copy_then_flag(0, 4, 6, 1024);
    copy_then_flag(1, 2, 5, 2048);
    copy_then_flag(1, 3, 7, 1024);
    for (int round = 0; round < 3; round++) begin
      flags_in_a_row(5, 1);
      flag_run(0, 0, 2 * (round % 2), 2, 1);
      flag_run(1, 0, 2 * (round % 2), 2, 1);
    end
    local_traffic(0, 30, 25, 0);
    peer_traffic(0, 30, 25);
    drain(20000, "1,024 and 2,048 writes, each followed by a flag");

    open_window(2, 0, 4);
    open_window(3, 0, 5);
    open_window(6, 0, 7);
    open_window(7, 0, 0);
    flag_after_held_data();
    flags_held_in_turn(5, 1, 2);
    flags_held_in_turn(5, 1, 8);
    token_ahead_of_data(2, 4);
    check_counters(8'hFF);
  endtask

  // every port writes data that the link holds until a token has passed, then after a pause a
  // flag, which must wait for that token
  task automatic flag_after_held_data();
    int dest [8] = '{0, 3, 4, 5, 6, 1, 7, 0};
    int base [8];
    int waited;
    for (int port = 0; port < 8; port++) begin
      base[port] = captured_stream[port][dest[port]];
      hold_from_local[port][dest[port]] = base[port];
      local_send(port, dest[port], 0, 4);
    end
    for (int port = 0; port < 8; port++) begin
      waited = 0;
      while (captured_stream[port][dest[port]] <= base[port] && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      hold_from_local[port][dest[port]] = base[port] + 1000;
    end
    core_cycles(20);
    for (int port = 0; port < 8; port++)
      local_send(port, dest[port], 1, 1);
    drain(4000, "flags after data held on the link");
  endtask

  // each flag of a run is held on the link until the next flag's token has passed it
  task automatic flags_held_in_turn(int port, int dest, int flags);
    hold_flags[port][dest] = flags - 1;
    flag_run(0, port, dest, 1, flags);
    drain(6000, $sformatf("%0d flags in a row, each held back on the link", flags));
    hold_flags[port][dest] = 0;
  endtask

  // the link holds every write of the port to the destination until its credits and transmit
  // queue are used up, then lets one go every 40 cycles until the flag's token passes them all
  task automatic token_ahead_of_data(int port, int dest);
    int base;
    base = captured_stream[port][dest];
    hold_from_local[port][dest] = base;
    for (int i = 0; i < 62; i++)
      local_send(port, dest, 0, 4);
    wait_captured(captured_writes + 32, 2000);
    core_cycles(200);
    local_send(port, dest, 1, 1);
    release_held_every = 40;
    drain(8000, "a token ahead of a full transmit queue");
    release_held_every = 0;
  endtask

  // flags held on two partitions, answered in bursts
  task automatic test_answers();
    int waited;
    set_link_delays(8, 8, 8);
    start_up();
    open_windows(8'b0000_1100, 8'hFF);
    open_windows(8'b0100_0000, 8'h0F);

    // port 3 has more flags than tag-table entries, so eight wait for entries that answers free
    peer_hold_answers = 1;
    for (int dest = 0; dest < 8; dest++) begin
      flag_run(0, 2, dest, 1, 4);
      flag_run(0, 3, dest, 1, 5);
    end
    for (int dest = 0; dest < 4; dest++)
      flag_run(0, 6, dest, 1, 2);
    waited = 0;
    while ((tokens_received < 19 || source_queue[2].size() > 0 || source_queue[6].size() > 0 ||
            model.pending_count() > 80) && waited < 6000) begin
      core_cycles(10);
      waited += 10;
    end
    if (tokens_received < 19)
      model.fail($sformatf("only %0d fence tokens arrived while answers were held", tokens_received));
    core_cycles(20);
    u_host.expect_read(port_register(2, 'h104), 32'h00FF_0120, 32'h00FF_013F,
                       "PORT_STATUS of port 2 with 32 flags held");
    u_host.expect_read(port_register(3, 'h104), 32'h007F_0120, 32'h00FF_013F,
                       "PORT_STATUS of port 3 with a full tag table");
    u_host.expect_read(port_register(6, 'h104), 32'h000F_0108, 32'h00FF_013F,
                       "PORT_STATUS of port 6 with 8 flags held");

    // stall one destination until its transmit queue is full, so that its flags wait behind
    // full queues
    peer_drain_percent[5] = 0;
    for (int i = 0; i < 64; i++)
      local_send(3, 5, 0, 4);
    hold_answers_link = 1;
    peer_hold_answers = 0;
    for (int round = 0; round < 10; round++) begin
      core_cycles(50);
      hold_answers_link = 0;
      core_cycles(1);
      hold_answers_link = 1;
      if (round == 7)
        peer_drain_percent[5] = 100;
    end
    hold_answers_link = 0;
    drain(8000, "answer bursts");
    u_host.expect_read(port_register(2, 'h104), 32'h0000_0100, 32'h00FF_013F, "PORT_STATUS of port 2 after the bursts");

    // tokens from the peer wait for data that the link holds back, in both epochs of every
    // remote port and destination
    set_link_delays(150, 4, 4);
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < 8; port++)
        for (int dest = 0; dest < 8; dest++) begin
          hold_from_peer[port][dest] = sent_stream[port][dest];
          flag_run(1, port, dest, 1, 1);
        end
      drain(8000, $sformatf("answers from the bridge, round %0d", round));
    end

    answer_then_flag(6, 1);
    token_turn(2, 0, 7);
    check_counters(8'h4C);
  endtask

  // a second flag decided in each cycle around the answer that releases the first
  task automatic answer_then_flag(int port, int dest);
    int tokens;
    int waited;
    set_link_delays(4, 0, 4);
    for (int offset = 0; offset < 12; offset++) begin
      tokens = tokens_received;
      flag_run(0, port, dest, 1, 1);
      waited = 0;
      while (tokens_received == tokens && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      core_cycles(offset);
      local_send(port, dest, 1, 1);
      drain(2000, $sformatf("a flag %0d cycles after the token of the flag before it", offset));
    end
  endtask

  // a destination that becomes pending while a lower one keeps its answers coming back quickly
  // must send its token within eight token slots
  task automatic token_turn(int port, int low, int high);
    int ahead;
    int seen;
    set_link_delays(0, 0, 0);
    token_log_port = port;
    token_log.delete();
    for (int other = 0; other < 8; other++)
      if (other != port && reachable(other, 0))
        flag_run(0, other, 0, 2, 6);
    flag_run(0, port, low, 1, 1);
    flag_run(0, port, high, 1, 1);
    for (int i = 0; i < 16; i++)
      local_send(port, low, 1, 1);
    drain(6000, "token turn");
    ahead = -1;
    seen = 0;
    foreach (token_log[i]) begin
      if (token_log[i] == high && ahead < 0)
        ahead = seen;
      if (token_log[i] == low)
        seen++;
    end
    if (ahead < 0)
      model.fail($sformatf("no token of port %0d to destination %0d", port, high));
    else if (ahead > 9)
      model.fail($sformatf("port %0d sent %0d tokens to destination %0d before the pending one to %0d", port, ahead, low,
                           high));
    token_log_port = -1;
  endtask

  function automatic bit first_beat_taken(int port, bit outbound, bit multi_beat);
    if (outbound)
      return dev_out_valid[port] && dev_out_ready[port] && dev_out_first[port] &&
             (!multi_beat || (dev_out_header[port][49:48] != 0 && !dev_out_header[port][50]));
    return dev_in_valid[port] && dev_in_ready[port] && dev_in_first[port];
  endfunction

  task automatic wait_first_beat(int port, bit outbound, bit multi_beat);
    int waited;
    waited = 0;
    do begin
      @(posedge port_clk[port]);
      waited++;
    end while (waited < 4000 && !first_beat_taken(port, outbound, multi_beat));
    if (waited >= 4000)
      model.fail($sformatf("no write started at dev%0d_%s", port, outbound ? "out" : "in"));
  endtask

  task automatic wait_write_open(int port);
    int waited;
    waited = 0;
    while (!out_in_write[port] && waited < 4000) begin
      @(posedge port_clk[port]);
      waited++;
    end
    if (!out_in_write[port])
      model.fail($sformatf("no write stayed open at dev%0d_out", port));
  endtask

  bit crossing_request [8] = '{default: 0};
  int crossing_delay [8] = '{default: 0};

  for (genvar n = 0; n < 8; n++) begin : gen_crossing
    always begin
      wait (crossing_request[n]);
      local_send(n, (n + 3) % 8, 0, 4);
      peer_send(n, n, 0, 4);
      wait_first_beat(n, n % 2 == 1, 0);
      port_cycles(n, crossing_delay[n]);
      port_reset(n);
      local_send(n, (n + 3) % 8, 0, 4);
      peer_send(n, n, 0, 4);
      crossing_request[n] = 0;
    end
  end

  task automatic test_port_reset();
    set_link_delays(8, 8, 8);
    start_up();
    open_single_windows(3);

    for (int port = 0; port < 8; port++) begin
      mixed_traffic(5, 20);
      core_cycles(random_range(30, 120));
      fork
        port_reset(port, 320);
        begin
          core_cycles(60);
          u_host.expect_read(port_register(port, 'h104), 32'h0, 32'h100, "PORT_STATUS.8 during the port reset");
        end
      join
      drain(4000, $sformatf("port %0d reset in traffic", port));
      core_cycles(100);
      u_host.expect_read(port_register(port, 'h104), 32'h100, 32'h100, "PORT_STATUS.8 after the port reset");
    end

    // a reset in each cycle of a write crossing the FIFOs, both ways
    for (int offset = 0; offset < 16; offset++) begin
      for (int n = 0; n < 8; n++) begin
        crossing_delay[n] = (offset + n) % 16;
        crossing_request[n] = 1;
      end
      for (int n = 0; n < 8; n++)
        wait (!crossing_request[n]);
      drain(4000, $sformatf("port resets at offset %0d", offset));
    end
    check_counters(8'h00);
  endtask

  // core reset alone in traffic, the register port reset alone during an access, and core
  // resets during register accesses
  task automatic test_core_reset();
    logic [31:0] scratch;
    set_link_delays(16, 16, 16);
    start_up();
    open_single_windows(1);

    for (int round = 0; round < 2; round++) begin
      mixed_traffic(12, 20);
      core_cycles(random_range(100, 300));
      for (int port = 0; port < 8; port++)
        local_send(port, -1, 0, 4);
      peer_garbage_after_reset = 1;

      // in the second round the reset cuts a four-beat write at every device, which the device
      // stalls after its first beat so that the last beats are still in the FIFO on every seed
      if (round == 1) begin
        for (int port = 0; port < 8; port++) begin
          out_ready_percent[port] = 25;
          out_hold_in_write[port] = 1;
          for (int i = 0; i < 4; i++)
            peer_send(i, port, 0, 4);
        end
        for (int port = 0; port < 8; port++)
          wait_write_open(port);
      end
      fork
        core_reset(CORE_RESET_CYCLES);
        begin
          core_cycles(40);
          foreach (out_hold_in_write[port])
            out_hold_in_write[port] = 0;
        end
      join
      foreach (out_ready_percent[port])
        out_ready_percent[port] = 100;
      u_host.expect_read(window_register(3, 0, 'h10), 32'h0, '1, "WIN_CTRL in the first cycle after core reset");
      wait_link_up(1200);
      drain(4000, "writes queued over a core reset");
      u_host.expect_read(port_register(round, 'h100), model.miss_count[round], '1,
                         "MISS_COUNT after core reset");
      open_single_windows(round + 2);
    end

    // an access in the first cycle after the register port reset
    u_host.write(SCRATCH, 32'h1111_2222);
    mixed_traffic(8, 20);
    fork
      u_host.write(SCRATCH, 32'h3333_4444);
      begin
        reg_cycles(2);
        reg_reset();
        u_host.read(SCRATCH, scratch);
        if (scratch !== 32'h1111_2222 && scratch !== 32'h3333_4444)
          model.fail($sformatf("SCRATCH reads %h after a register port reset", scratch));
      end
    join
    drain(4000, "register port reset");
    foreach (aborted_writes[port])
      if (aborted_writes[port] == 0)
        model.fail($sformatf("no write was cut off by the core reset at dev%0d_out", port));
    check_counters(8'h0F);

    // register accesses caught by a core reset
    set_link_delays(4, 4, 4);
    access_over_core_reset(1, window_register(3, 5, 'h10), "WIN_CTRL of window 5 of port 3");
    access_over_core_reset(1, SCRATCH, "SCRATCH");
    wait_link_up(1200);
    access_over_core_reset(0, LINK_STATUS, "LINK_STATUS");
  endtask

  realtime ack_rose_at = -1.0;

  always @(posedge csr_ack)
    ack_rose_at = $realtime;

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] value, output logic [31:0] data);
    data = '0;
    if (write)
      u_host.write(address, value);
    else
      u_host.read(address, data);
  endtask

  // core_rst_n falls in every second core cycle of the reg_clk cycle that raises csr_req, in
  // which the request crosses and the core side performs it, and then in every fourth until
  // csr_ack rises ahead of the reset. An access that the reset catches must be acknowledged
  // after the reset and be seen to have been performed then: a write reads back and
  // LINK_STATUS shows the link not yet started. Each LINK_STATUS read starts with the link up,
  // so that a value from before the reset is told apart.
  task automatic access_over_core_reset(bit write, logic [15:0] address, string name);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    realtime reset_end;
    int undisturbed;
    int offset;
    int last;
    int errors;
    bit acked_before_reset;

    errors = model.errors;

    // the host may raise csr_req in the time step in which its last access ended, before a
    // wait on its edge has started, so the sweep waits on the level
    fork
      register_access(write, address, 32'h0, data);
      begin
        wait (csr_req);
        undisturbed = 0;
        while (!csr_ack && undisturbed < 1000) begin
          core_cycles(1);
          undisturbed++;
        end
      end
    join

    offset = 0;
    do begin
      if (!write)
        wait_link_up(1200);
      if (address == SCRATCH)
        value = 32'h5C3A_0000 + 32'(offset);
      else
        value = 32'(1 | ((offset + 3) % 8) << 4);

      fork
        register_access(write, address, value, data);
        begin
          wait (csr_req);
          core_cycles(offset);
          core_reset(CORE_RESET_CYCLES);
          reset_end = $realtime;
        end
      join
      acked_before_reset = ack_rose_at <= u_host.core_reset_fell_at;

      if (!acked_before_reset && ack_rose_at < reset_end)
        model.fail($sformatf("csr_ack for %s rose during a core reset that fell %0d core cycles after the request",
                             name, offset));
      if (write && !(acked_before_reset && address == SCRATCH)) begin
        expected = acked_before_reset ? 32'h0 : value;
        u_host.expect_read(address, expected, '1,
                           $sformatf("%s written over a core reset %0d core cycles after the request", name, offset));
      end
      if (!write) begin
        expected = acked_before_reset ? 32'h0F : 32'h00;
        if ((data & 32'h1F) !== expected)
          model.fail($sformatf("%s reads %h over a core reset %0d core cycles after the request, expected %h under 1F",
                               name, data, offset, expected));
      end
      last = offset;
      offset += offset < 12 ? 2 : 4;
    end while (!acked_before_reset && offset <= undisturbed + 24 && model.errors == errors);

    if (!acked_before_reset && model.errors == errors)
      model.fail($sformatf("csr_ack for %s never rose ahead of a core reset within %0d core cycles of the request",
                           name, offset));
    $display("%s: csr_ack %0d core cycles after the request, core resets up to %0d cycles after it", name,
             undisturbed, last);
  endtask

  // every reset together at its minimum length, from power-up and in traffic
  task automatic test_resets();
    for (int port = 0; port < 8; port++)
      local_send(port, -1, 0, 2);
    peer_garbage_after_reset = 1;
    start_up();
    u_host.expect_read(ID, ID_VALUE, '1, "ID after the power-up resets");
    open_single_windows(5);

    for (int round = 0; round < 2; round++) begin
      set_link_delays(4 + 30 * round, 4 + 30 * round, 10);
      mixed_traffic(12, 20);
      core_cycles(random_range(100, 300));
      for (int port = 0; port < 8; port++)
        local_send(port, -1, 0, 4);
      peer_garbage_after_reset = 1;
      all_resets();
      u_host.expect_read(ID, ID_VALUE, '1, "ID in the first cycle after reg_rst_n");
      wait_link_up(1200);
      drain(4000, $sformatf("all resets together, round %0d", round));
      open_single_windows(round + 6);
    end
    mixed_traffic(6, 20);
    drain(4000, "after the resets");
    check_counters(8'hF0);

    // the same traffic with test_mode high, every register on scan_clk and back-pressure at
    // both ends of every port
    enter_test_mode_in_reset();
    for (int port = 0; port < 8; port++) begin
      out_ready_percent[port] = 50;
      in_gap_percent[port] = 20;
      peer_drain_percent[port] = 40;
    end
    mixed_traffic(10, 20);
    drain(4000, "test mode");
    check_counters(8'h0F);
  endtask

  // start exchange with skewed releases and a reordering link
  task automatic test_start();
    int skews [5] = '{-128, 128, -100, 0, 60};
    int start_delays [5] = '{0, 0, 150, 0, 0};
    int ack_delays [5] = '{0, 0, 0, 0, 120};
    int control_delays [5] = '{8, 8, 8, 200, 40};
    start_up();
    for (int round = 0; round < 5; round++) begin
      peer_release_skew = skews[round];
      peer_start_link_delay = start_delays[round];
      peer_ack_link_delay = ack_delays[round];
      set_link_delays(8, control_delays[round], 8);
      if (round > 0)
        mixed_traffic(6, 20);
      core_reset(CORE_RESET_CYCLES);
      check_link_status(32'h00);
      open_window(0, 0, 1);
      for (int i = 0; i < 6; i++) begin
        local_send(0, 1, i == 5, 4);
        peer_send(i, 3, i == 4, 4);
      end
      wait_link_up(1500);
      check_link_status(32'h0F);
      drain(4000, $sformatf("start exchange, round %0d", round));
    end
    check_counters(8'h01);
  endtask

  // a start or an acknowledge after the exchange, with traffic in flight
  task automatic test_link_error();
    set_link_delays(20, 20, 20);
    start_up();
    for (int late_ack = 0; late_ack < 2; late_ack++) begin
      open_single_windows(late_ack + 1);
      mixed_traffic(8, 20);
      core_cycles(random_range(100, 200));
      core_reset(CORE_RESET_CYCLES);
      wait_link_up(1200);
      open_single_windows(late_ack + 3);
      mixed_traffic(8, 20);
      core_cycles(150);
      if (late_ack)
        peer_late_ack = 1;
      else
        peer_late_start = 1;
      wait (dut_link_error);
      model.link_error();
      peer_stop_sources = 1;
      core_cycles(40);
      check_link_status(32'h1F);
      core_cycles(100);
      core_reset(CORE_RESET_CYCLES);
      peer_stop_sources = 0;
      wait_link_up(1200);
      check_link_status(32'h0F);
    end
    open_single_windows(4);
    mixed_traffic(6, 20);
    drain(6000, "after the link errors");
    check_counters(8'h00);
  endtask

  logic [47:0] window_probe [10] = '{
    48'h0100_0000_1FC0, 48'h0100_0000_2000, 48'h0100_0000_5FC0, 48'h0100_0000_6000, 48'h0101_FFFF_FFC0,
    48'h0102_0000_0000, 48'h0200_0000_0040, 48'h0300_0000_0000, 48'h02FF_0000_0000, 48'h0100_0000_0000
  };

  task automatic test_registers();
    logic [15:0] unmapped [4];
    start_up();
    check_link_status(32'h0F);
    u_host.expect_read(ID, ID_VALUE, '1, "ID");
    u_host.write(ID, 32'h0);
    u_host.expect_read(ID, ID_VALUE, '1, "ID after a write");
    u_host.write(SCRATCH | 16'h1, 32'hA5A5_5A5A);
    u_host.expect_read(SCRATCH | 16'h2, 32'hA5A5_5A5A, '1, "SCRATCH");
    u_host.write(SCRATCH, 32'hFFFF_FFFF);
    u_host.expect_read(SCRATCH | 16'h3, 32'hFFFF_FFFF, '1, "SCRATCH");

    unmapped[0] = 16'h0014;
    unmapped[1] = 16'h3000;
    unmapped[2] = port_register(3, 'h10C);
    unmapped[3] = port_register(5, 'h3FC);
    foreach (unmapped[i]) begin
      u_host.write(unmapped[i], 32'hFFFF_FFFF);
      u_host.expect_read(unmapped[i], 32'h0, '1, "an unmapped address");
    end
    for (int offset = 0; offset <= 'h10; offset += 4) begin
      u_host.write(window_register(5, 3, offset), 32'hFFFF_FFFF);
      u_host.expect_read(window_register(5, 3, offset), model.register_mask(window_register(5, 3, offset)), '1,
                         "a window register written with ones");
    end
    u_host.write(window_register(5, 3, 'h10), 32'h0);
    u_host.expect_read(port_register(5, 'h104), 32'h0000_0100, '1, "PORT_STATUS of port 5");

    // overlapping, disabled and empty windows on port 0
    u_host.write(window_register(0, 0, 'h0), 32'h0000_2000);
    u_host.write(window_register(0, 0, 'h4), 32'h0000_0100);
    u_host.write(window_register(0, 0, 'h8), 32'h0000_5000);
    u_host.write(window_register(0, 0, 'hC), 32'h0000_0100);
    u_host.write(window_register(0, 0, 'h10), 32'h0000_0011);
    u_host.write(window_register(0, 1, 'h4), 32'h0000_0100);
    u_host.write(window_register(0, 1, 'h8), 32'hFFFF_F000);
    u_host.write(window_register(0, 1, 'hC), 32'h0000_0101);
    u_host.write(window_register(0, 1, 'h10), 32'h0000_0021);
    u_host.write(window_register(0, 2, 'h4), 32'h0000_0200);
    u_host.write(window_register(0, 2, 'hC), 32'h0000_0200);
    u_host.write(window_register(0, 2, 'h10), 32'h0000_0030);
    u_host.write(window_register(0, 3, 'h4), 32'h0000_0300);
    u_host.write(window_register(0, 3, 'hC), 32'h0000_02FF);
    u_host.write(window_register(0, 3, 'h10), 32'h0000_0041);
    foreach (window_probe[i])
      local_send_address(0, window_probe[i], i % 3 == 0, 2);

    // back-pressure, idle beats, misses and fragments on the other ports
    for (int port = 1; port < 8; port++)
      open_window(port, 0, 8 - port);
    open_window(7, 1, 4);
    out_ready_percent[1] = 20;
    out_ready_percent[4] = 50;
    in_gap_percent[2] = 40;
    in_gap_percent[7] = 30;
    peer_drain_percent[2] = 25;
    peer_drain_percent[7] = 10;
    for (int port = 1; port < 8; port++) begin
      local_traffic(port, 10, 15, 20);
      peer_traffic(port, 10, 15);
    end
    local_fragment(7, 4, 0);
    local_send(7, 4, 0, 4);
    local_fragment(7, 4, 1);
    local_send(7, 1, 1, 1);
    local_fragment(7, 1, 0);
    local_fragment(7, 4, 0);
    local_send(7, 1, 0, 3);
    for (int port = 0; port < 8; port++)
      for (int i = 0; i <= port; i++)
        local_send(port, -1, 0, random_range(1, 4));
    drain(12000, "back-pressure");
    check_counters(8'hFF);
    u_host.expect_read(port_register(7, 'h104), 32'h0000_0100, '1, "PORT_STATUS of port 7");

    sweep_windows(0, 3);
  endtask

  // base below limit in every window, destination bits equal to the window and enable low,
  // and other bits in each field that differ from the same bits of every other field
  function automatic logic [31:0] sweep_value(int port, int w, int field);
    logic [7:0] index;
    index = 8'(port * 8 + w);
    if (field == 4)
      return {index ^ 8'hC3, 8'h00, index, 8'(w << 4) | 8'h0E};
    return {8'(field * 16 + 3), index, index ^ 8'h5A, 8'(field)};
  endfunction

  // every field of every window of the ports given, read back after all are written
  task automatic sweep_windows(int first_port, int last_port);
    string names [5] = '{"WIN_BASE_LO", "WIN_BASE_HI", "WIN_LIMIT_LO", "WIN_LIMIT_HI", "WIN_CTRL"};
    logic [15:0] address;
    for (int port = first_port; port <= last_port; port++)
      for (int w = 0; w < 8; w++)
        for (int field = 0; field < 5; field++)
          u_host.write(window_register(port, w, 4 * field), sweep_value(port, w, field));

    for (int port = first_port; port <= last_port; port++)
      for (int w = 0; w < 8; w++)
        for (int field = 0; field < 5; field++) begin
          address = window_register(port, w, 4 * field);
          u_host.expect_read(address, sweep_value(port, w, field) & model.register_mask(address), '1,
                             $sformatf("%s of window %0d of port %0d", names[field], w, port));
        end
  endtask

  bit rate_watch [8] = '{default: 0};
  int rate_beats [8] = '{default: 0};
  realtime rate_first [8];
  realtime rate_last [8];

  for (genvar n = 0; n < 8; n++) begin : gen_rate
    always @(posedge port_clk[n])
      if (rate_watch[n] && dev_in_valid[n] && dev_in_ready[n]) begin
        if (rate_beats[n] == 0)
          rate_first[n] = $realtime;
        rate_last[n] = $realtime;
        rate_beats[n]++;
      end
  end

  // each port alone at one beat per port cycle into a destination that always takes its lines
  task automatic test_port_rate();
    localparam int WRITES = 32;
    localparam int BEATS = 4 * WRITES;
    localparam realtime PORT_PERIOD = 1.0;

    // the first line waits for its map, decision and grant while the FIFO fills behind it
    localparam int FIRST_GRANT = 8;

    int cycles;
    int waited;
    set_link_delays(4, 4, 4);
    start_up();
    open_single_windows(1);

    for (int port = 0; port < 8; port++) begin
      rate_beats[port] = 0;
      rate_watch[port] = 1;
      for (int i = 0; i < WRITES; i++)
        local_send(port, (port + 1) % 8, 0, 4);

      waited = 0;
      while (rate_beats[port] < BEATS && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      rate_watch[port] = 0;

      if (rate_beats[port] < BEATS) begin
        model.fail($sformatf("dev%0d_in took %0d of %0d beats", port, rate_beats[port], BEATS));
      end else begin
        cycles = int'((rate_last[port] - rate_first[port]) / PORT_PERIOD);
        $display("dev%0d_in took %0d four-beat writes in %0d port cycles, %.2f core cycles a write", port,
                 WRITES, cycles + 1, real'(cycles + 1) * PORT_PERIOD / core_period / WRITES);
        if (cycles > BEATS - 1 + FIRST_GRANT)
          model.fail($sformatf("dev%0d_in took %0d port cycles from first to last of %0d beats, more than %0d",
                               port, cycles, BEATS, BEATS - 1 + FIRST_GRANT));
      end
      drain(4000, $sformatf("port %0d alone at full rate", port));
    end
    check_counters(8'hFF);
  endtask

  // misses while the upper ports' windows are swept with enable low, then hits in window 0
  task automatic test_windows();
    logic [47:0] base;
    int tokens;
    set_link_delays(4, 4, 4);
    start_up();
    for (int port = 0; port < 8; port++)
      for (int i = 0; i < 280 + port; i++)
        local_send(port, -1, 0, 1);
    sweep_windows(4, 7);

    for (int port = 0; port < 8; port++) begin
      u_host.write(window_register(port, 0, 'h10), 32'(1 | (((port + 2) % 8) << 4)));
      base = {model.windows[port][0].base_hi[15:0], model.windows[port][0].base_lo[31:12], 12'h0};
      for (int i = 0; i < 20 + 3 * port; i++)
        local_send_address(port, base | 48'(64 * i), 0, 1);
      for (int i = 0; i < 4; i++)
        local_send(port, -1, 0, 1);
    end
    drain(6000, "misses and hits after the window sweep");
    check_counters(8'hFF);

    // a core reset clears both counters, and a flag that is the first write of its port and
    // destination after the reset leaves at once, without a fence token
    core_reset(CORE_RESET_CYCLES);
    wait_link_up(1200);
    open_single_windows(3);
    tokens = tokens_received;
    for (int port = 0; port < 8; port++) begin
      local_send(port, (port + 3) % 8, 1, 1);
      local_send(port, -1, 0, 1);
    end
    drain(4000, "first flags after a core reset");
    if (tokens_received != tokens)
      model.fail($sformatf("%0d fence tokens for flags that were the first writes after a core reset",
                           tokens_received - tokens));
    check_counters(8'hFF);
  endtask

  // 65,536 misses on every port carry each miss count into its third byte, and a core reset
  // then clears all four bytes
  task automatic test_miss_count();
    set_link_delays(4, 4, 4);
    start_up();
    for (int i = 0; i < 65536; i++)
      for (int port = 0; port < 8; port++)
        local_send(port, -1, 0, 1);
    drain(270000, "65,536 misses on every port");
    check_counters(8'hFF);

    core_reset(CORE_RESET_CYCLES);
    wait_link_up(1200);
    check_counters(8'hFF);
  endtask

  task automatic test_random();
    set_link_delays(random_range(2, 60), random_range(2, 60), random_range(2, 30));
    start_up();
    for (int port = 0; port < 8; port++) begin
      open_window(port, 0, random_range(0, 7));
      open_window(port, 1, random_range(0, 7));
    end
    for (int port = 0; port < 8; port++) begin
      out_ready_percent[port] = random_range(30, 100);
      in_gap_percent[port] = random_range(0, 40);
      peer_drain_percent[port] = random_range(30, 100);
      local_traffic(port, 40, 15, 5);
      peer_traffic(port, 40, 15);
    end
    drain(20000, "random traffic");
    check_counters(8'hFF);
  endtask

  initial begin
    int unsigned name_hash;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    name_hash = 0;
    for (int i = 0; i < test_name.len(); i++)
      name_hash = name_hash * 31 + test_name[i];
    seed_random(seed ^ name_hash);
    $display("test %s, seed %0d", test_name, seed);
    if (test_name == "fence")
      watchdog_ns = 30_000.0;
    if (test_name == "registers" || test_name == "windows")
      watchdog_ns = 50_000.0;
    if (test_name == "miss_count")
      watchdog_ns = 300_000.0;
    if (test_name == "resets")
      watchdog_ns = 100_000.0;
    if (test_name == "core_reset")
      watchdog_ns = 30_000.0;

    case (test_name)
      "workload": test_workload();
      "fence": test_fence();
      "answers": test_answers();
      "port_reset": test_port_reset();
      "core_reset": test_core_reset();
      "resets": test_resets();
      "start": test_start();
      "link_error": test_link_error();
      "registers": test_registers();
      "windows": test_windows();
      "port_rate": test_port_rate();
      "random": test_random();
      "miss_count": test_miss_count();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
