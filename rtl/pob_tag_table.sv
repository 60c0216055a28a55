module pob_tag_table (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,

  output logic         free_valid,
  output logic [4:0]   free_tag,
  input  logic         allocate,
  input  logic [47:0]  allocate_address,
  input  logic [127:0] allocate_beat,

  input  logic         link_valid,
  input  logic [4:0]   link_tag,
  input  logic [4:0]   link_next,

  input  logic [4:0]   answer_tag,
  output logic [4:0]   answer_next,
  input  logic         release_entry,

  input  logic         flag_valid,
  input  logic [4:0]   flag_tag,
  input  logic [2:0]   flag_dest,
  input  logic         flag_epoch,

  output logic         tx_flag_valid,
  output logic [63:0]  tx_flag_header,
  output logic [127:0] tx_flag_data,

  output logic [5:0]   in_use
);

  logic [31:0]  free;
  logic [31:0]  free_first;
  logic [47:0]  address [32];
  logic [127:0] beat [32];
  logic [4:0]   next [32];

  // lowest free entry
  // the choice is registered from the previous cycle's vector; decisions are
  // at least four cycles apart, so it never names an entry that has since
  // been allocated, and an entry released in the last cycle waits one more
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      free_valid <= 1'b0;
      free_tag <= '0;
      free_first <= '0;
    end else begin
      free_valid <= |free;
      free_tag <= '0;
      free_first <= '0;
      for (int t = 31; t >= 0; t--) begin
        if (free[t]) begin
          free_tag <= 5'(t);
          free_first <= 32'(1) << t;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      free <= '1;
      in_use <= '0;
    end else begin
      for (int t = 0; t < 32; t++) begin
        if (allocate && free_first[t]) begin
          free[t] <= 1'b0;
        end else if (release_entry && answer_tag == 5'(t)) begin
          free[t] <= 1'b1;
        end
      end
      in_use <= in_use + 6'(allocate) - 6'(release_entry);
    end
  end

  // entry store
  for (genvar t = 0; t < 32; t++) begin : g_entry
    logic         entry_clock;
    logic [47:0]  address_q;
    logic [127:0] beat_q;

    pob_clock_gate u_gate (
      .clk       (clock),
      .enable    (allocate && free_first[t]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      address_q <= allocate_address;
      beat_q <= allocate_beat;
    end

    assign address[t] = address_q;
    assign beat[t] = beat_q;
  end

  // next pointers
  always_ff @(posedge clock) begin
    if (link_valid) begin
      next[link_tag] <= link_next;
    end
  end

  assign answer_next = next[answer_tag];

  // flag lane registers
  // the data registers follow the registered valid, so they need no reset
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tx_flag_valid <= 1'b0;
    end else begin
      tx_flag_valid <= flag_valid;
    end
  end

  always_ff @(posedge clock) begin
    tx_flag_header <= flag_valid ? {6'd0, flag_epoch, flag_dest, 3'd0, 1'b1, 2'd0, address[flag_tag]} : '0;
    tx_flag_data <= flag_valid ? beat[flag_tag] : '0;
  end

endmodule
