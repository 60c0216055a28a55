`timescale 1ns / 1ps

module pob_device
  import pob_ref_model_pkg::*;
  import pob_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         port_clk,
  input  logic         port_rst_n,
  input  logic         core_rst_n,

  output logic         in_valid,
  input  logic         in_ready,
  output logic         in_first,
  output logic [63:0]  in_header,
  output logic [127:0] in_data,

  input  logic         out_valid,
  output logic         out_ready,
  input  logic         out_first,
  input  logic         out_abort,
  input  logic [63:0]  out_header,
  input  logic [127:0] out_data
);

  // synchronizer allowance before ready must fall
  localparam realtime RESET_GRACE_NS = 8.0;

  source_write_t current;
  bit sending = 0;
  int sent_beats = 0;
  realtime sent_first_at = 0.0;

  logic [63:0] received_header = '0;
  logic [127:0] received_data [4] = '{default: 0};
  int received_beats = 0;
  int expected_beats = 0;
  bit receiving = 0;
  bit aborted = 0;
  realtime first_beat_at = 0.0;

  bit offered = 0;
  logic offered_first = '0;
  logic offered_abort = '0;
  logic [63:0] offered_header = '0;
  logic [127:0] offered_data = '0;

  realtime port_reset_fall = -1.0;
  realtime core_reset_fall = -1.0;

  always @(negedge port_rst_n)
    port_reset_fall = $realtime;

  function automatic bit cut_by_reset(realtime first_at);
    return (core_reset_fall >= 0 && core_reset_fall >= first_at - RESET_GRACE_NS) ||
           (port_reset_fall >= 0 && port_reset_fall >= first_at - RESET_GRACE_NS);
  endfunction

  always @(negedge core_rst_n)
    core_reset_fall = $realtime;

  initial begin
    in_valid = 0;
    in_first = 0;
    in_header = '0;
    in_data = '0;
    out_ready = 0;
  end

  // inbound writes

  always @(posedge port_clk) begin
    if (in_ready && !port_rst_n && $realtime - port_reset_fall > RESET_GRACE_NS)
      model.fail($sformatf("dev%0d_in_ready is high while port%0d_rst_n is low", PORT, PORT));
    if (in_ready && !core_rst_n && $realtime - core_reset_fall > RESET_GRACE_NS)
      model.fail($sformatf("dev%0d_in_ready is high while core_rst_n is low", PORT));

    if (in_valid && in_ready && sending) begin
      if (sent_beats == 0)
        sent_first_at = $realtime;
      sent_beats++;
      if (sent_beats == current.send_beats) begin
        // a reset during the write leaves a fragment, which the bridge drops
        if (!current.stray && current.send_beats == current.beats && !cut_by_reset(sent_first_at))
          void'(model.accept_local(PORT, current.header, current.data));
        if (trace)
          $display("%0t dev%0d_in took write %0d header %h", $realtime, PORT, current.data[0][31:0], current.header);
        sending = 0;
      end
    end

    if (!port_rst_n) begin
      sending = 0;
      in_valid <= 0;
      in_first <= 0;
    end else if (!in_valid || in_ready) begin
      if (!sending && source_queue[PORT].size() > 0 && !chance(in_gap_percent[PORT])) begin
        current = source_queue[PORT].pop_front();
        sending = 1;
        sent_beats = 0;
      end
      if (sending && !chance(in_gap_percent[PORT])) begin
        in_valid <= 1;
        in_first <= sent_beats == 0 && !current.stray;
        in_header <= sent_beats == 0 ? current.header : {random32(), random32()};
        in_data <= current.data[current.stray ? 1 : sent_beats];
      end else begin
        in_valid <= 0;
        in_first <= 0;
      end
    end
    in_busy[PORT] = sending;
  end

  // outbound writes

  // a four-beat write after its first beat, whose last two beats cannot yet have left the FIFO
  function automatic bit write_open();
    return receiving && expected_beats == 4 && received_beats == 1;
  endfunction

  always @(posedge port_clk) begin
    if (!port_rst_n) begin
      receiving = 0;
      offered = 0;
      out_ready <= 0;
    end else begin
      if (offered) begin
        if (!out_valid)
          model.fail($sformatf("dev%0d_out_valid fell before its beat was taken", PORT));
        else if (!out_abort && (out_first !== offered_first || out_data !== offered_data ||
                                (out_first && out_header !== offered_header) || out_abort !== offered_abort))
          model.fail($sformatf("dev%0d_out beat changed while it waited", PORT));
      end
      offered = 0;

      if (out_valid && out_ready) begin
        if (out_first) begin
          if (receiving)
            model.fail($sformatf("dev%0d_out started a write after %0d of %0d beats", PORT, received_beats,
                                 expected_beats));
          receiving = 1;
          aborted = 0;
          received_header = out_header;
          received_beats = 0;
          expected_beats = out_header[50] ? 1 : int'(out_header[49:48]) + 1;
          first_beat_at = $realtime;
          if (out_header[63:54] !== 0)
            model.fail($sformatf("dev%0d_out_header %h has bits above 53 set", PORT, out_header));
        end else if (!receiving) begin
          model.fail($sformatf("dev%0d_out gave a beat without first", PORT));
        end
        if (receiving) begin
          if (out_abort) begin
            if (core_reset_fall < 0 || first_beat_at > core_reset_fall + RESET_GRACE_NS)
              model.fail($sformatf("dev%0d_out_abort without a core reset during the write", PORT));
            if (out_data !== 0)
              model.fail($sformatf("dev%0d_out aborted beat carries %h", PORT, out_data));
            if (!aborted) begin
              abort_count++;
              aborted_writes[PORT]++;
            end
            aborted = 1;
          end else if (aborted) begin
            model.fail($sformatf("dev%0d_out beat without abort after an aborted beat", PORT));
          end
          received_data[received_beats] = out_data;
          received_beats++;
          if (received_beats == expected_beats) begin
            receiving = 0;
            if (trace)
              $display("%0t dev%0d_out gave write %0d header %h%s", $realtime, PORT, received_data[0][31:0],
                       received_header, aborted ? " aborted" : "");
            if (!aborted) begin
              for (int k = expected_beats; k < 4; k++)
                received_data[k] = '0;
              model.deliver(1, PORT, received_header, received_data);
              delivered_local[PORT]++;
              delivered_local_total++;
              if (rx_measure_from >= 0 && delivered_local_total >= rx_measure_from)
                rx_delivered_at.push_back($realtime);
            end
          end
        end
      end else if (out_valid) begin
        offered = 1;
        offered_first = out_first;
        offered_abort = out_abort;
        offered_header = out_header;
        offered_data = out_data;
      end

      out_ready <= chance(out_ready_percent[PORT]) && !(out_hold_in_write[PORT] && write_open());
    end
    out_in_write[PORT] = write_open();
  end

endmodule
