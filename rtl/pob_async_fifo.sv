module pob_async_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 180,
  localparam int POINTER_WIDTH = $clog2(2 * DEPTH),
  localparam int INDEX_WIDTH = $clog2(DEPTH),
  localparam int FILL_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                  scan_en,

  input  logic                  write_clock,
  input  logic                  write_reset_n,
  output logic                  write_active,
  output logic [FILL_WIDTH-1:0] write_fill,
  input  logic                  write_push,
  input  logic [WIDTH-1:0]      write_data,

  input  logic                  read_clock,
  input  logic                  read_reset_n,
  output logic                  read_active,
  output logic                  read_valid,
  input  logic                  read_pop,
  output logic [WIDTH-1:0]      read_data
);

  localparam int OFFSET = 2 ** (POINTER_WIDTH - 1) - DEPTH;
  localparam int LAST = 2 * DEPTH - 1;

  localparam logic [1:0] RUN = 2'b00;
  localparam logic [1:0] HALT = 2'b01;
  localparam logic [1:0] CLEAR = 2'b11;
  localparam logic [1:0] READY = 2'b10;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  function automatic pointer_t to_code(input pointer_t count);
    pointer_t shifted;
    shifted = count + pointer_t'(OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic pointer_t to_count(input pointer_t code);
    pointer_t binary;
    for (int i = 0; i < POINTER_WIDTH; i++) begin
      binary[i] = ^(code >> i);
    end
    return binary - pointer_t'(OFFSET);
  endfunction

  function automatic pointer_t step(input pointer_t count);
    return (count == pointer_t'(LAST)) ? '0 : count + 1'b1;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] index_step(input logic [INDEX_WIDTH-1:0] index);
    return (index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic stopped(input logic [1:0] state);
    return state == HALT || state == CLEAR;
  endfunction

  // the state changes one bit a step and an unknown value goes to halt. A
  // request in ready steps back to clear, so that every request clears the
  // pointer, whatever state the side started in.
  function automatic logic [1:0] handshake(input logic [1:0] state, input logic request, input logic [1:0] other);
    logic [1:0] next;
    next = state;
    case (state)
      RUN: begin
        if (request || stopped(other)) begin
          next = HALT;
        end
      end
      HALT: begin
        if (stopped(other)) begin
          next = CLEAR;
        end
      end
      CLEAR: begin
        if (!request && (other == CLEAR || other == READY)) begin
          next = READY;
        end
      end
      READY: begin
        if (request) begin
          next = CLEAR;
        end else if (other != CLEAR) begin
          next = RUN;
        end
      end
      default: begin
        next = HALT;
      end
    endcase
    return next;
  endfunction

  logic [WIDTH-1:0] entry [DEPTH];

  logic [1:0]             write_state;
  logic [1:0]             write_state_next;
  logic [1:0]             read_state_seen;
  pointer_t               write_count;
  pointer_t               write_code;
  logic [INDEX_WIDTH-1:0] write_index;
  pointer_t               read_code_seen;
  pointer_t               read_count_seen;
  logic                   write_enable;
  pointer_t               write_count_next;
  pointer_t               write_difference;

  logic [1:0]             read_state;
  logic [1:0]             read_state_next;
  logic [1:0]             write_state_seen;
  pointer_t               read_count;
  pointer_t               read_code;
  logic [INDEX_WIDTH-1:0] read_index;
  pointer_t               write_code_seen;
  logic                   read_enable;
  pointer_t               read_count_next;

  // state and pointer synchronizers
  // these take no reset, so that a side never sees the other one running
  // while it is not
  pob_sync #(.WIDTH(2), .STAGES(2)) u_read_state_sync (
    .clk      (write_clock),
    .rst_n    (1'b1),
    .async_in (read_state),
    .sync_out (read_state_seen)
  );

  pob_sync #(.WIDTH(POINTER_WIDTH), .STAGES(2)) u_read_code_sync (
    .clk      (write_clock),
    .rst_n    (1'b1),
    .async_in (read_code),
    .sync_out (read_code_seen)
  );

  pob_sync #(.WIDTH(2), .STAGES(2)) u_write_state_sync (
    .clk      (read_clock),
    .rst_n    (1'b1),
    .async_in (write_state),
    .sync_out (write_state_seen)
  );

  pob_sync #(.WIDTH(POINTER_WIDTH), .STAGES(2)) u_write_code_sync (
    .clk      (read_clock),
    .rst_n    (1'b1),
    .async_in (write_code),
    .sync_out (write_code_seen)
  );

  // write side
  // the pointer clears on the edge that enters clear, so that it crosses no
  // later than the state that announces it, and is held clear through ready,
  // because a side that starts in either state has never cleared it
  assign write_state_next = handshake(write_state, !write_reset_n, read_state_seen);
  assign write_active = write_state == RUN && write_reset_n;
  assign write_enable = write_push && write_active;
  assign write_count_next = step(write_count);

  always_ff @(posedge write_clock) begin
    write_state <= write_state_next;
  end

  always_ff @(posedge write_clock) begin
    if (write_state_next[1]) begin
      write_count <= '0;
      write_code <= to_code('0);
      write_index <= '0;
    end else if (write_enable) begin
      write_count <= write_count_next;
      write_code <= to_code(write_count_next);
      write_index <= index_step(write_index);
    end
  end

  always_ff @(posedge write_clock) begin
    read_count_seen <= to_count(read_code_seen);
  end

  assign write_difference = write_count - read_count_seen;
  assign write_fill = FILL_WIDTH'((write_count >= read_count_seen) ? write_difference : write_difference + pointer_t'(2 * DEPTH));

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_q;

    pob_clock_gate u_gate (
      .clk       (write_clock),
      .enable    (write_enable && write_index == INDEX_WIDTH'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= write_data;
    end

    assign entry[i] = entry_q;
  end

  // read side
  assign read_state_next = handshake(read_state, !read_reset_n, write_state_seen);
  assign read_active = read_state == RUN && read_reset_n;
  assign read_valid = read_active && read_code != write_code_seen;
  assign read_enable = read_pop && read_valid;
  assign read_count_next = step(read_count);
  assign read_data = entry[read_index];

  always_ff @(posedge read_clock) begin
    read_state <= read_state_next;
  end

  always_ff @(posedge read_clock) begin
    if (read_state_next[1]) begin
      read_count <= '0;
      read_code <= to_code('0);
      read_index <= '0;
    end else if (read_enable) begin
      read_count <= read_count_next;
      read_code <= to_code(read_count_next);
      read_index <= index_step(read_index);
    end
  end

  // pointer code checks
  // each side checks once its own reset has been low for 16 cycles in a row.
  // The reset stages in front of a side start random and can fake a reset of
  // up to eight cycles. The qualifiers start cleared, being simulation
  // variables.
`ifndef SYNTHESIS
  int write_reset_cycles = 0;
  int read_reset_cycles = 0;
  bit write_reset_seen = 1'b0;
  bit read_reset_seen = 1'b0;

  always @(posedge write_clock) begin
    if (write_reset_n !== 1'b0) begin
      write_reset_cycles <= 0;
    end else if (write_reset_cycles < 16) begin
      write_reset_cycles <= write_reset_cycles + 1;
    end
    if (write_reset_cycles == 16) begin
      write_reset_seen <= 1'b1;
    end
  end

  always @(posedge read_clock) begin
    if (read_reset_n !== 1'b0) begin
      read_reset_cycles <= 0;
    end else if (read_reset_cycles < 16) begin
      read_reset_cycles <= read_reset_cycles + 1;
    end
    if (read_reset_cycles == 16) begin
      read_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge write_clock) begin
    if (write_reset_seen && write_enable) begin
      assert ($countones(write_code ^ to_code(write_count_next)) == 1)
        else $error("write pointer code changes more than one bit");
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_reset_seen && read_enable) begin
      assert ($countones(read_code ^ to_code(read_count_next)) == 1)
        else $error("read pointer code changes more than one bit");
    end
  end
`endif

endmodule
