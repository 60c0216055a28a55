module pob_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [STAGES-1:0] stage;

  // assertion is asynchronous and release takes STAGES edges; these flops
  // keep their asynchronous clear and stay out of the scan chains
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // reset held inactive in test mode so that scan controls every register
  assign sync_rst_n = test_mode | stage[STAGES-1];

endmodule
