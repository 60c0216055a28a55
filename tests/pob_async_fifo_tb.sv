`timescale 1ns / 1ps

module pob_async_fifo_tb;

  localparam int WIDTH = 40;
  localparam int WRITES = 400;

  logic write_clock = 0;
  logic read_clock = 0;
  logic write_reset_n = 0;
  logic read_reset_n = 0;
  int errors = 0;
  int finished = 0;

  // the write side runs on the port clock and the read side on the core clock
  always #0.5 write_clock = ~write_clock;
  always #0.4705 read_clock = ~read_clock;

  for (genvar g = 0; g < 3; g++) begin : gen_depth
    localparam int DEPTH = 8 + g;
    localparam int FILL_WIDTH = $clog2(DEPTH + 1);

    logic                  write_active;
    logic [FILL_WIDTH-1:0] write_fill;
    logic                  write_push = 0;
    logic [WIDTH-1:0]      write_data = '0;
    logic                  read_active;
    logic                  read_valid;
    logic                  read_pop = 0;
    logic [WIDTH-1:0]      read_data;
    logic [WIDTH-1:0]      sent [$];
    int                    received = 0;
    int                    pushed = 0;

    pob_async_fifo #(
      .DEPTH(DEPTH),
      .WIDTH(WIDTH)
    ) u_fifo (
      .scan_en       (1'b0),
      .write_clock   (write_clock),
      .write_reset_n (write_reset_n),
      .write_active  (write_active),
      .write_fill    (write_fill),
      .write_push    (write_push),
      .write_data    (write_data),
      .read_clock    (read_clock),
      .read_reset_n  (read_reset_n),
      .read_active   (read_active),
      .read_valid    (read_valid),
      .read_pop      (read_pop),
      .read_data     (read_data)
    );

    // pushes keep one entry of room for the beat already in flight, as the ingress does
    always @(posedge write_clock) begin
      if (write_push && write_active) begin
        sent.push_back(write_data);
        pushed++;
      end
      if (write_active && write_fill > FILL_WIDTH'(DEPTH)) begin
        errors++;
        $display("FAIL depth %0d: fill %0d", DEPTH, write_fill);
      end
      write_push <= write_active && pushed < WRITES && write_fill < FILL_WIDTH'(DEPTH - 1) && ($urandom() % 4 != 0);
      write_data <= {$urandom(), 8'(g)};
    end

    always @(posedge read_clock) begin
      if (read_pop && read_valid) begin
        if (sent.size() == 0) begin
          errors++;
          $display("FAIL depth %0d: read %h with nothing written", DEPTH, read_data);
        end else if (read_data !== sent[0]) begin
          errors++;
          $display("FAIL depth %0d: read %h, expected %h", DEPTH, read_data, sent[0]);
          void'(sent.pop_front());
        end else begin
          void'(sent.pop_front());
        end
        received++;
      end
      read_pop <= read_active && ($urandom() % 3 != 0);
    end
  end

  function automatic bit all_stopped();
    return !gen_depth[0].read_active && !gen_depth[1].read_active &&
           !gen_depth[2].read_active && !gen_depth[0].write_active &&
           !gen_depth[1].write_active && !gen_depth[2].write_active;
  endfunction

  // reads continue until the reset has reached the read side, so the model is emptied only
  // once both sides have stopped
  task automatic flush_model();
    wait (all_stopped());
    gen_depth[0].sent.delete();
    gen_depth[1].sent.delete();
    gen_depth[2].sent.delete();
  endtask

  function automatic int total_received();
    return gen_depth[0].received + gen_depth[1].received + gen_depth[2].received;
  endfunction

  initial begin
    // both resets from power-up, released apart as a port and a core reset of minimum length,
    // then traffic through many pointer wraps
    repeat (32) @(posedge read_clock);
    read_reset_n = 1;
    repeat (32) @(posedge write_clock);
    write_reset_n = 1;
    repeat (600) @(posedge read_clock);

    // each side reset alone in traffic; the fifo is cleared whole
    write_reset_n = 0;
    flush_model();
    repeat (32) @(posedge write_clock);
    write_reset_n = 1;
    repeat (400) @(posedge read_clock);
    read_reset_n = 0;
    flush_model();
    repeat (32) @(posedge read_clock);
    read_reset_n = 1;
    repeat (1200) @(posedge read_clock);

    if (total_received() < 3 * WRITES / 2) begin
      errors++;
      $display("FAIL only %0d entries passed", total_received());
    end
    if (errors == 0)
      $display("FIFO DEPTHS PASS");
    else
      $display("FIFO DEPTHS FAIL: %0d errors", errors);
    $finish;
  end

endmodule
