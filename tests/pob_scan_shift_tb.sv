`timescale 1ns / 1ps

module pob_scan_shift_tb #(
  parameter string LEVEL = "pob_port"
);

  localparam int CHAINS = LEVEL == "pob_top" ? 36 : 4;
  localparam int MARGIN = 128;
  localparam int SHOWN = 4;
  localparam int SEARCH = 16;

  logic              scan_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int    chain_count = 0;
  int    in_bit [CHAINS];
  int    out_bit [CHAINS];
  int    length [CHAINS];
  bit    invert [CHAINS];
  string owner [CHAINS];
  int    owner_chain [CHAINS];

  // bits given to each scan_in pin, and each scan_out pin as sampled just
  // before every rising edge of scan_clk
  bit   sent [CHAINS][$];
  logic seen [CHAINS][$];

  // shift mode: every register on scan_clk, functional clocks stopped,
  // resets inactive and every other input left unknown
  if (LEVEL == "pob_top") begin : g_top
    pob_top dut (
      .core_clk    (1'b0),
      .core_rst_n  (1'b1),
      .port0_clk   (1'b0),
      .port1_clk   (1'b0),
      .port2_clk   (1'b0),
      .port3_clk   (1'b0),
      .port4_clk   (1'b0),
      .port5_clk   (1'b0),
      .port6_clk   (1'b0),
      .port7_clk   (1'b0),
      .port0_rst_n (1'b1),
      .port1_rst_n (1'b1),
      .port2_rst_n (1'b1),
      .port3_rst_n (1'b1),
      .port4_rst_n (1'b1),
      .port5_rst_n (1'b1),
      .port6_rst_n (1'b1),
      .port7_rst_n (1'b1),
      .reg_clk     (1'b0),
      .reg_rst_n   (1'b1),
      .scan_clk    (scan_clk),
      .scan_en     (1'b1),
      .test_mode   (1'b1),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );
  end else begin : g_port
    pob_port dut (
      .core_clk   (1'b0),
      .port_clk   (1'b0),
      .scan_clk   (scan_clk),
      .core_rst_n (1'b1),
      .port_rst_n (1'b1),
      .scan_en    (1'b1),
      .test_mode  (1'b1),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end

  task automatic read_chains();
    string path;
    int    file;
    int    fields [4];
    string name;
    int    number;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "FAIL setup: no chain list given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL setup: cannot read %s", path);
    end
    while ($fscanf(file, "%d %d %d %d %s %d", fields[0], fields[1], fields[2], fields[3], name, number) == 6) begin
      if (chain_count == CHAINS) begin
        $fatal(1, "FAIL setup: %s lists more than %0d chains", path, CHAINS);
      end
      in_bit[chain_count] = fields[0];
      out_bit[chain_count] = fields[1];
      length[chain_count] = fields[2];
      invert[chain_count] = fields[3] != 0;
      owner[chain_count] = name;
      owner_chain[chain_count] = number;
      chain_count++;
    end
    $fclose(file);
    if (chain_count != CHAINS) begin
      $fatal(1, "FAIL setup: %s lists %0d chains, %s has %0d", path, chain_count, LEVEL, CHAINS);
    end
  endtask

  // the stream matches the input delayed by delay cycles, complemented if flip
  function automatic bit follows(int chain, int delay, bit flip);
    int compared = 0;

    for (int j = delay; j < seen[out_bit[chain]].size(); j++) begin
      if (j - delay >= sent[in_bit[chain]].size()) begin
        break;
      end
      if (seen[out_bit[chain]][j] !== (sent[in_bit[chain]][j - delay] ^ flip)) begin
        return 0;
      end
      compared++;
    end
    return compared >= MARGIN;
  endfunction

  function automatic int check_chain(int chain);
    int  wrong = 0;
    int  compared = 0;
    bit  expected;
    logic value;
    string name;

    name = $sformatf("chain %0d (%s chain %0d, scan_in[%0d] to scan_out[%0d])", in_bit[chain], owner[chain],
                     owner_chain[chain], in_bit[chain], out_bit[chain]);
    for (int j = length[chain]; j < seen[out_bit[chain]].size(); j++) begin
      expected = sent[in_bit[chain]][j - length[chain]] ^ invert[chain];
      value = seen[out_bit[chain]][j];
      compared++;
      if (value !== expected) begin
        if (wrong < SHOWN) begin
          $display("FAIL %s bit %0d: expected %b, got %b", name, j - length[chain], expected, value);
        end
        wrong++;
      end
    end
    if (wrong == 0) begin
      $display("chain %0d (%s chain %0d): length %0d, %0d bits out as shifted in", in_bit[chain], owner[chain],
               owner_chain[chain], length[chain], compared);
      return 0;
    end

    // name the fault when the stream is the pattern at another delay or polarity
    for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        if (delay >= 1 && follows(chain, delay, 1'(flip))) begin
          if (delay != length[chain]) begin
            $display("FAIL %s length: the pattern arrives after %0d cycles, expected %0d", name, delay, length[chain]);
          end
          if (1'(flip) != invert[chain]) begin
            $display("FAIL %s polarity: scan_out is %s the input, expected %s", name, flip ? "the complement of" : "equal to",
                     invert[chain] ? "the complement" : "equal");
          end
          return wrong;
        end
      end
    end
    $display("FAIL %s: %0d of %0d bits wrong, and the output follows no delay within %0d cycles of the length", name, wrong,
             compared, SEARCH);
    return wrong;
  endfunction

  initial begin
    int longest;
    int shortest;
    int failed;
    int cycles;

    read_chains();
    longest = 0;
    shortest = length[0];
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = length[c] > longest ? length[c] : longest;
      shortest = length[c] < shortest ? length[c] : shortest;
    end

    // one bit a cycle into every chain, set while scan_clk is low, and every
    // output read after the latches of the low phase have passed it on
    cycles = longest + MARGIN + SEARCH;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = 1'($urandom());
        sent[k].push_back(scan_in[k]);
      end
      #4;
      for (int k = 0; k < CHAINS; k++) begin
        seen[k].push_back(scan_out[k]);
      end
      #1 scan_clk = 1;
      #5 scan_clk = 0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (check_chain(c) != 0) begin
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %s, %0d chains of %0d to %0d flops, %0d shift cycles", LEVEL, CHAINS, shortest, longest,
               cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %s, %0d of %0d chains wrong", LEVEL, failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
