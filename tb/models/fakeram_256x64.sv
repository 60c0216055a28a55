module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [256];

  // the macro holds no defined contents at power-up; zero keeps the
  // four-state simulation free of unknowns on lines never written
  initial begin
    for (int i = 0; i < 256; i++) begin
      mem[i] = '0;
    end
    rd_out = '0;
  end

  // write replaces, read returns the old contents
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
