module pob_window_map (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        lookup,
  input  logic [47:12] address,
  output logic        hit,
  output logic [2:0]  dest,
  output logic [7:0]  dest_select,

  input  logic        write_valid,
  input  logic [2:0]  write_window,
  input  logic [2:0]  write_field,
  input  logic [31:0] write_data,

  input  logic [2:0]  read_window,
  input  logic [2:0]  read_field,
  output logic [31:0] read_data
);

  localparam logic [2:0] BASE_LO = 3'd0;
  localparam logic [2:0] BASE_HI = 3'd1;
  localparam logic [2:0] LIMIT_LO = 3'd2;
  localparam logic [2:0] LIMIT_HI = 3'd3;
  localparam logic [2:0] CONTROL = 3'd4;

  logic [31:12] base_lo [8];
  logic [15:0]  base_hi [8];
  logic [31:12] limit_lo [8];
  logic [15:0]  limit_hi [8];
  logic         enable [8];
  logic [2:0]   window_dest [8];
  logic [7:0]   match;
  logic [7:0]   match_q;
  logic [2:0]   dest_q [8];
  logic         compare_clock;
  logic         select;
  logic [2:0]   winner;

  // window registers
  // the gates stay open during reset so that every window reads zero after it
  for (genvar w = 0; w < 8; w++) begin : g_window
    logic [4:0]   load;
    logic [4:0]   field_clock;
    logic [31:12] base_lo_q;
    logic [15:0]  base_hi_q;
    logic [31:12] limit_lo_q;
    logic [15:0]  limit_hi_q;
    logic         enable_q;
    logic [2:0]   control_dest_q;

    for (genvar f = 0; f < 5; f++) begin : g_field
      assign load[f] = !reset_n || (write_valid && write_window == 3'(w) && write_field == 3'(f));

      pob_clock_gate u_gate (
        .clk       (clock),
        .enable    (load[f]),
        .scan_en   (scan_en),
        .gated_clk (field_clock[f])
      );
    end

    always_ff @(posedge field_clock[BASE_LO]) begin
      base_lo_q <= reset_n ? write_data[31:12] : '0;
    end

    always_ff @(posedge field_clock[BASE_HI]) begin
      base_hi_q <= reset_n ? write_data[15:0] : '0;
    end

    always_ff @(posedge field_clock[LIMIT_LO]) begin
      limit_lo_q <= reset_n ? write_data[31:12] : '0;
    end

    always_ff @(posedge field_clock[LIMIT_HI]) begin
      limit_hi_q <= reset_n ? write_data[15:0] : '0;
    end

    always_ff @(posedge field_clock[CONTROL]) begin
      enable_q <= reset_n && write_data[0];
      control_dest_q <= reset_n ? write_data[6:4] : '0;
    end

    assign base_lo[w] = base_lo_q;
    assign base_hi[w] = base_hi_q;
    assign limit_lo[w] = limit_lo_q;
    assign limit_hi[w] = limit_hi_q;
    assign enable[w] = enable_q;
    assign window_dest[w] = control_dest_q;

    assign match[w] = enable[w]
                   && address >= {base_hi[w], base_lo[w]}
                   && address <= {limit_hi[w], limit_lo[w]};
  end

  // compare, then lowest window wins
  // the destinations are copied with the compare so that a register write
  // between the two cycles cannot mix old and new windows
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      select <= 1'b0;
    end else begin
      select <= lookup;
    end
  end

  pob_clock_gate u_compare_gate (
    .clk       (clock),
    .enable    (lookup),
    .scan_en   (scan_en),
    .gated_clk (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    match_q <= match;
    for (int w = 0; w < 8; w++) begin
      dest_q[w] <= window_dest[w];
    end
  end

  always_comb begin
    winner = '0;
    for (int w = 7; w >= 0; w--) begin
      if (match_q[w]) begin
        winner = 3'(w);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      hit <= 1'b0;
      dest <= '0;
      dest_select <= '0;
    end else if (select) begin
      hit <= |match_q;
      dest <= dest_q[winner];
      for (int d = 0; d < 8; d++) begin
        dest_select[d] <= |match_q && dest_q[winner] == 3'(d);
      end
    end
  end

  // register read
  always_comb begin
    case (read_field)
      BASE_LO:  read_data = {base_lo[read_window], 12'd0};
      BASE_HI:  read_data = {16'd0, base_hi[read_window]};
      LIMIT_LO: read_data = {limit_lo[read_window], 12'd0};
      LIMIT_HI: read_data = {16'd0, limit_hi[read_window]};
      CONTROL:  read_data = {25'd0, window_dest[read_window], 3'd0, enable[read_window]};
      default:  read_data = '0;
    endcase
  end

endmodule
