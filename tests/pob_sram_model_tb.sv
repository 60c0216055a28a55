`timescale 1ns / 1ps

module pob_sram_model_tb;

  logic         clk = 0;
  logic         ce = 0;
  logic         we = 0;
  logic [7:0]   address = '0;
  logic [127:0] wide_write = '0;
  logic [63:0]  narrow_write = '0;
  logic [127:0] wide_read;
  logic [63:0]  narrow_read;
  logic [127:0] wide_expected [256];
  logic [63:0]  narrow_expected [256];
  int errors = 0;

  always #0.4705 clk = ~clk;

  fakeram_256x128 u_wide (
    .rd_out  (wide_read),
    .addr_in (address),
    .we_in   (we),
    .wd_in   (wide_write),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram_256x64 u_narrow (
    .rd_out  (narrow_read),
    .addr_in (address),
    .we_in   (we),
    .wd_in   (narrow_write),
    .clk     (clk),
    .ce_in   (ce)
  );

  task automatic write_line(logic [7:0] line, logic [127:0] wide, logic [63:0] narrow);
    @(negedge clk);
    ce = 1;
    we = 1;
    address = line;
    wide_write = wide;
    narrow_write = narrow;
    @(negedge clk);
    ce = 0;
    we = 0;
    wide_expected[line] = wide;
    narrow_expected[line] = narrow;
  endtask

  task automatic check_line(logic [7:0] line, string step);
    @(negedge clk);
    ce = 1;
    we = 0;
    address = line;
    @(negedge clk);
    ce = 0;
    if (wide_read !== wide_expected[line] || narrow_read !== narrow_expected[line]) begin
      errors++;
      $display("FAIL %s: line %0d reads %h and %h, expected %h and %h", step, line, wide_read, narrow_read,
               wide_expected[line], narrow_expected[line]);
    end
  endtask

  initial begin
    // the shipped model ORs a write into the old line, so zeros over ones would read back ones
    write_line(8'd17, '1, '1);
    check_line(8'd17, "ones");
    write_line(8'd17, '0, '0);
    check_line(8'd17, "zeros over ones");

    for (int line = 0; line < 256; line++)
      write_line(8'(line), {4{$urandom()}}, {2{$urandom()}});
    for (int line = 0; line < 256; line++)
      write_line(8'(line), {$urandom(), $urandom(), $urandom(), $urandom()}, {$urandom(), $urandom()});
    for (int line = 0; line < 256; line++)
      check_line(8'(line), "every line rewritten");

    write_line(8'd255, '0, '0);
    write_line(8'd0, '1, '1);
    check_line(8'd255, "last line zeroed");
    check_line(8'd0, "first line");

    if (errors == 0)
      $display("SRAM MODEL PASS");
    else
      $display("SRAM MODEL FAIL: %0d errors", errors);
    $finish;
  end

endmodule
