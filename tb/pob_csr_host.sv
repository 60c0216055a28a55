`timescale 1ns / 1ps

module pob_csr_host
  import pob_ref_model_pkg::*;
  import pob_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  output logic        csr_req,
  input  logic        csr_ack,
  output logic        csr_write,
  output logic [15:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic [31:0] csr_rdata
);

  localparam int ACK_TIMEOUT = 400;

  bit was_acked = 0;
  realtime ended_at = -1.0;

  initial begin
    csr_req = 0;
    csr_write = 0;
    csr_addr = '0;
    csr_wdata = '0;
  end

  // the front end may hold any value until its reset has reached it
  int cycles_in_reset = 0;
  bit released = 0;

  always @(posedge reg_clk) begin
    cycles_in_reset = reg_rst_n ? 0 : cycles_in_reset + 1;
    if (reg_rst_n)
      released = 1;
    if (csr_ack && cycles_in_reset > 3)
      model.fail("csr_ack is high while reg_rst_n is low");
    if (csr_ack && !csr_req && !was_acked && released && reg_rst_n)
      model.fail("csr_ack rose without csr_req");
  end

  // csr_ack must not rise while core_rst_n is low, except at the reg_clk edge at which the
  // reset falls
  realtime core_reset_fell_at = -1.0;
  bit ack_before = 0;
  bit core_reset_before = 0;

  always @(negedge core_rst_n)
    core_reset_fell_at = $realtime;

  always @(posedge reg_clk) begin
    if (csr_ack && !ack_before && core_reset_before)
      model.fail("csr_ack rose while core_rst_n was low");
    ack_before = csr_ack;
    core_reset_before = !core_rst_n && core_reset_fell_at < $realtime;
  end

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] data, output bit done);
    int cycles;
    done = 0;
    data = '0;

    // an access that follows another at once starts on the edge where the last one saw its
    // acknowledge fall, which saves a register cycle on each access of a long sweep
    if ($realtime != ended_at)
      @(posedge reg_clk);
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= value;
    csr_req <= 1;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (!reg_rst_n) begin
        csr_req <= 0;
        return;
      end
    end while (!csr_ack && cycles < ACK_TIMEOUT);
    if (!csr_ack) begin
      model.fail($sformatf("no csr_ack for %s of %h", write ? "write" : "read", address));
      csr_req <= 0;
      return;
    end
    data = csr_rdata;
    was_acked = 1;
    csr_req <= 0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (csr_ack && cycles < ACK_TIMEOUT);
    was_acked = 0;
    if (csr_ack)
      model.fail($sformatf("csr_ack stays high after the access to %h", address));
    done = 1;
    ended_at = $realtime;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit done;
    access(1, address, value, unused, done);
    if (done)
      model.register_write(address, value);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    bit done;
    access(0, address, '0, data, done);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string name);
    logic [31:0] data;
    bit done;
    access(0, address, '0, data, done);
    if (done && (data & mask) !== (expected & mask))
      model.fail($sformatf("%s at %h reads %h, expected %h under mask %h", name, address, data, expected, mask));
  endtask

endmodule
