module pob_sram_256x128 #(
  parameter int READ_COPIES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [7:0]   req_addr,
  input  logic         data_load,
  input  logic [127:0] req_data,
  output logic [READ_COPIES-1:0][127:0] read_data
);

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;
  logic         read_done;
  logic         write_clk;
  logic         read_clk;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      read_done <= 1'b0;
    end else begin
      macro_enable <= req_valid;
      macro_write <= req_write;
      read_done <= macro_enable & ~macro_write;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= req_addr;
  end

  pob_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (data_load),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  // write data may be loaded a cycle ahead of its write request and is held
  // meanwhile, so a late half-line waits here instead of in the spine
  always_ff @(posedge write_clk) begin
    macro_wdata <= req_data;
  end

  fakeram_256x128 u_macro (
    .rd_out (macro_rdata),
    .addr_in(macro_addr),
    .we_in  (macro_write),
    .wd_in  (macro_wdata),
    .clk    (clk),
    .ce_in  (macro_enable)
  );

  // read data captured before any logic because the macro has a late output;
  // a macro read on both column sides has one copy for each
  pob_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_done),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= {READ_COPIES{macro_rdata}};
  end

endmodule
