module pob_port #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         port_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         dev_in_valid,
  output logic         dev_in_ready,
  input  logic         dev_in_first,
  input  logic [63:0]  dev_in_header,
  input  logic [127:0] dev_in_data,

  output logic         dev_out_valid,
  input  logic         dev_out_ready,
  output logic         dev_out_first,
  output logic         dev_out_abort,
  output logic [63:0]  dev_out_header,
  output logic [127:0] dev_out_data,

  output logic         tx_req,
  output logic [2:0]   tx_req_dest,
  input  logic         tx_grant,
  output logic         tx_valid,
  output logic [63:0]  tx_header,
  output logic [255:0] tx_data,

  output logic         tx_flag_valid,
  output logic [63:0]  tx_flag_header,
  output logic [127:0] tx_flag_data,
  output logic         tx_flag_token_valid,
  output logic [21:0]  tx_flag_token,
  input  logic         tx_flag_credit,

  input  logic         rx_valid,
  input  logic         rx_first,
  input  logic [63:0]  rx_header,
  input  logic [255:0] rx_data,
  output logic         rx_credit,

  input  logic         tok_valid,
  input  logic [4:0]   tok_tag,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ready,
  output logic [31:0]  cfg_rdata
);

  logic core_clock;
  logic port_clock;
  logic core_reset_n;
  logic port_reset_n;

  localparam int FILL_WIDTH = $clog2(FIFO_DEPTH + 1);

  logic                  inbound_write_active;
  logic [FILL_WIDTH-1:0] inbound_fill;
  logic                  inbound_push;
  logic [179:0]          inbound_write_data;
  logic                  inbound_read_active;
  logic                  inbound_valid;
  logic                  inbound_pop;
  logic [179:0]          inbound_read_data;

  logic                  outbound_write_active;
  logic [FILL_WIDTH-1:0] outbound_fill;
  logic                  outbound_push;
  logic [182:0]          outbound_write_data;
  logic                  outbound_read_active;
  logic                  outbound_valid;
  logic                  outbound_pop;
  logic [182:0]          outbound_read_data;

  logic         map_lookup;
  logic [47:12] map_address;
  logic         map_hit;
  logic [2:0]   map_dest;
  logic [7:0]   map_select;
  logic         decide_valid;
  logic         decide_flag;
  logic         decide_done;
  logic         decide_queue;
  logic         decide_epoch;
  logic [47:0]  hold_address;
  logic [127:0] hold_beat;
  logic         count_hit;
  logic         count_miss;

  logic         free_valid;
  logic [4:0]   free_tag;
  logic         allocate;
  logic         link_valid;
  logic [4:0]   link_tag;
  logic [4:0]   link_next;
  logic [4:0]   answer_tag;
  logic [4:0]   answer_next;
  logic         release_entry;
  logic         flag_valid;
  logic [4:0]   flag_tag;
  logic [2:0]   flag_dest;
  logic         flag_epoch;
  logic [5:0]   in_use;
  logic [7:0]   fence_active;

  logic         window_write;
  logic [2:0]   window_index;
  logic [2:0]   window_field;
  logic [31:0]  window_data;
  logic [2:0]   read_index;
  logic [2:0]   read_field;
  logic [31:0]  window_read;

  if (FIFO_DEPTH < 8 || FIFO_DEPTH > 10) begin : g_depth_check
    $error("FIFO_DEPTH must be 8, 9 or 10");
  end

  // clock and reset roots
  pob_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  pob_clock_mux u_port_clock_mux (
    .func_clk  (port_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (port_clock)
  );

  pob_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reset_n)
  );

  pob_reset_sync u_port_reset_sync (
    .clk         (port_clock),
    .async_rst_n (port_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (port_reset_n)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

  // device to core
  pob_port_ingress #(.DEPTH(FIFO_DEPTH)) u_ingress (
    .clock         (port_clock),
    .reset_n       (port_reset_n),
    .dev_in_valid  (dev_in_valid),
    .dev_in_ready  (dev_in_ready),
    .dev_in_first  (dev_in_first),
    .dev_in_header (dev_in_header[50:0]),
    .dev_in_data   (dev_in_data),
    .fifo_active   (inbound_write_active),
    .fifo_fill     (inbound_fill),
    .fifo_push     (inbound_push),
    .fifo_data     (inbound_write_data)
  );

  pob_async_fifo #(.DEPTH(FIFO_DEPTH), .WIDTH(180)) u_inbound_fifo (
    .scan_en       (scan_en),
    .write_clock   (port_clock),
    .write_reset_n (port_reset_n),
    .write_active  (inbound_write_active),
    .write_fill    (inbound_fill),
    .write_push    (inbound_push),
    .write_data    (inbound_write_data),
    .read_clock    (core_clock),
    .read_reset_n  (core_reset_n),
    .read_active   (inbound_read_active),
    .read_valid    (inbound_valid),
    .read_pop      (inbound_pop),
    .read_data     (inbound_read_data)
  );

  pob_port_tx u_tx (
    .clock         (core_clock),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .fifo_active   (inbound_read_active),
    .fifo_valid    (inbound_valid),
    .fifo_pop      (inbound_pop),
    .fifo_data     (inbound_read_data),
    .map_lookup    (map_lookup),
    .map_address   (map_address),
    .decide_valid  (decide_valid),
    .decide_flag   (decide_flag),
    .decide_dest   (map_dest),
    .decide_done   (decide_done),
    .decide_queue  (decide_queue),
    .decide_epoch  (decide_epoch),
    .hold_address  (hold_address),
    .hold_beat     (hold_beat),
    .tx_req        (tx_req),
    .tx_req_dest   (tx_req_dest),
    .tx_grant      (tx_grant),
    .tx_valid      (tx_valid),
    .tx_header     (tx_header),
    .tx_data       (tx_data)
  );

  pob_window_map u_window_map (
    .clock        (core_clock),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .lookup       (map_lookup),
    .address      (map_address),
    .hit          (map_hit),
    .dest         (map_dest),
    .dest_select  (map_select),
    .write_valid  (window_write),
    .write_window (window_index),
    .write_field  (window_field),
    .write_data   (window_data),
    .read_window  (read_index),
    .read_field   (read_field),
    .read_data    (window_read)
  );

  // ordering
  pob_order_track u_order_track (
    .clock               (core_clock),
    .reset_n             (core_reset_n),
    .tok_valid           (tok_valid),
    .tok_tag             (tok_tag),
    .tx_flag_credit      (tx_flag_credit),
    .tx_flag_token_valid (tx_flag_token_valid),
    .tx_flag_token       (tx_flag_token),
    .decide_valid        (decide_valid),
    .decide_flag         (decide_flag),
    .decide_hit          (map_hit),
    .decide_dest         (map_dest),
    .decide_dest_select    (map_select),
    .decide_done         (decide_done),
    .decide_queue        (decide_queue),
    .decide_epoch        (decide_epoch),
    .count_hit           (count_hit),
    .count_miss          (count_miss),
    .free_valid          (free_valid),
    .free_tag            (free_tag),
    .allocate            (allocate),
    .link_valid          (link_valid),
    .link_tag            (link_tag),
    .link_next           (link_next),
    .answer_tag          (answer_tag),
    .answer_next         (answer_next),
    .release_entry       (release_entry),
    .flag_valid          (flag_valid),
    .flag_tag            (flag_tag),
    .flag_dest           (flag_dest),
    .flag_epoch          (flag_epoch),
    .fence_active        (fence_active)
  );

  pob_tag_table u_tag_table (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .free_valid       (free_valid),
    .free_tag         (free_tag),
    .allocate         (allocate),
    .allocate_address (hold_address),
    .allocate_beat    (hold_beat),
    .link_valid       (link_valid),
    .link_tag         (link_tag),
    .link_next        (link_next),
    .answer_tag       (answer_tag),
    .answer_next      (answer_next),
    .release_entry    (release_entry),
    .flag_valid       (flag_valid),
    .flag_tag         (flag_tag),
    .flag_dest        (flag_dest),
    .flag_epoch       (flag_epoch),
    .tx_flag_valid    (tx_flag_valid),
    .tx_flag_header   (tx_flag_header),
    .tx_flag_data     (tx_flag_data),
    .in_use           (in_use)
  );

  // core to device
  pob_port_rx #(.DEPTH(FIFO_DEPTH)) u_rx (
    .clock       (core_clock),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .rx_valid    (rx_valid),
    .rx_first    (rx_first),
    .rx_header   (rx_header[53:0]),
    .rx_data     (rx_data),
    .rx_credit   (rx_credit),
    .fifo_active (outbound_write_active),
    .fifo_fill   (outbound_fill),
    .fifo_push   (outbound_push),
    .fifo_data   (outbound_write_data)
  );

  pob_async_fifo #(.DEPTH(FIFO_DEPTH), .WIDTH(183)) u_outbound_fifo (
    .scan_en       (scan_en),
    .write_clock   (core_clock),
    .write_reset_n (core_reset_n),
    .write_active  (outbound_write_active),
    .write_fill    (outbound_fill),
    .write_push    (outbound_push),
    .write_data    (outbound_write_data),
    .read_clock    (port_clock),
    .read_reset_n  (port_reset_n),
    .read_active   (outbound_read_active),
    .read_valid    (outbound_valid),
    .read_pop      (outbound_pop),
    .read_data     (outbound_read_data)
  );

  pob_port_egress u_egress (
    .clock          (port_clock),
    .reset_n        (port_reset_n),
    .scan_en        (scan_en),
    .fifo_active    (outbound_read_active),
    .fifo_valid     (outbound_valid),
    .fifo_pop       (outbound_pop),
    .fifo_data      (outbound_read_data),
    .dev_out_valid  (dev_out_valid),
    .dev_out_ready  (dev_out_ready),
    .dev_out_first  (dev_out_first),
    .dev_out_abort  (dev_out_abort),
    .dev_out_header (dev_out_header),
    .dev_out_data   (dev_out_data)
  );

  // registers
  pob_port_cfg u_cfg (
    .clock        (core_clock),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ready    (cfg_ready),
    .cfg_rdata    (cfg_rdata),
    .window_write (window_write),
    .window_index (window_index),
    .window_field (window_field),
    .window_data  (window_data),
    .read_index   (read_index),
    .read_field   (read_field),
    .window_read  (window_read),
    .count_hit    (count_hit),
    .count_miss   (count_miss),
    .in_use       (in_use),
    .port_active  (inbound_read_active && outbound_write_active),
    .fence_active (fence_active)
  );

endmodule
