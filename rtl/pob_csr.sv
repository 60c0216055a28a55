module pob_csr (
  input  logic              reg_clk,
  input  logic              reg_rst_n,
  input  logic              core_reset_n,
  input  logic              csr_req,
  output logic              csr_ack,
  input  logic              csr_write,
  // verilator lint_off UNUSEDSIGNAL
  // byte address bits 1:0 are ignored
  input  logic [15:0]       csr_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]       csr_wdata,
  output logic [31:0]       csr_rdata,

  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [4:0]        link_status,
  input  logic              tx_write,
  input  logic              rx_write,

  output logic [7:0]        cfg_valid,
  output logic              cfg_write,
  output logic [7:0]        cfg_addr,
  output logic [31:0]       cfg_wdata,
  input  logic [7:0]        cfg_ready,
  input  logic [7:0][31:0]  cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h504F_4201;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_PORT,
    CORE_DONE
  } core_state_t;

  logic        request_level;
  logic        request_write;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic        request_clk;
  logic        ack_seen;
  logic        ack_reset_n;

  core_state_t core_state;
  logic [2:0]  settle;
  logic        access_start;
  logic        request_seen;
  logic        ack_level;
  logic [31:0] reply_data;
  logic [31:0] reply_next;
  logic        reply_load;
  logic        reply_clk;

  logic [31:0] scratch;
  logic        scratch_clk;
  logic        scratch_write;
  logic        tx_count;
  logic        rx_count;
  logic [31:0] tx_writes;
  logic [31:0] rx_writes;

  logic        top_block;
  logic        port_block;
  logic [2:0]  port_number;
  logic [2:0]  port_select;
  logic [31:0] top_read;
  logic        cfg_clk;
  logic        cfg_done;
  logic [31:0] cfg_result;
  logic        cfg_result_clk;

  // register port front end
  // the state is the request and acknowledge levels, so each step changes one
  // flop; core_reset_n is the core reset synchronized on reg_clk, and while it
  // is asserted no acknowledge is taken and the request stays up, so the core
  // side performs the access again after the reset
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      case ({request_level, csr_ack})
        2'b00: begin
          if (csr_req && !ack_seen) begin
            request_level <= 1'b1;
          end
        end
        2'b10: begin
          if (ack_seen && core_reset_n) begin
            csr_ack <= 1'b1;
          end
        end
        2'b11: begin
          if (!csr_req || !core_reset_n) begin
            request_level <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen && !csr_req) begin
            csr_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // read data follows the acknowledge, whether or not a core reset stops it
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      csr_rdata <= '0;
    end else if (request_level && !csr_ack && ack_seen) begin
      csr_rdata <= reply_data;
    end
  end

  pob_clock_gate u_request_gate (
    .clk      (reg_clk),
    .enable   (!request_level && !csr_ack),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  // held from the request until the acknowledge falls, so the core side
  // may sample them after the synchronized request
  always_ff @(posedge request_clk) begin
    request_write <= csr_write;
    request_addr <= csr_addr[15:2];
    request_wdata <= csr_wdata;
  end

  // request and acknowledge crossing
  pob_sync u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(request_level),
    .sync_out(request_seen)
  );

  // an acknowledge already in the synchronizer when the core reset arrives
  // belongs to an access that the reset has undone
  assign ack_reset_n = reg_rst_n && core_reset_n;

  pob_sync u_ack_sync (
    .clk     (reg_clk),
    .rst_n   (ack_reset_n),
    .async_in(ack_level),
    .sync_out(ack_seen)
  );

  // address decode
  assign top_block = request_addr[15:5] == '0;
  assign port_block = request_addr[15:14] == 2'b00 && request_addr[13] != request_addr[12];
  assign port_number = {request_addr[13], request_addr[11:10]};

  always_comb begin
    case (request_addr[4:2])
      3'd0: top_read = ID_VALUE;
      3'd1: top_read = {27'd0, link_status};
      3'd2: top_read = tx_writes;
      3'd3: top_read = rx_writes;
      3'd4: top_read = scratch;
      default: top_read = '0;
    endcase
  end

  // core access sequencer; a request left over from before a core reset
  // waits until the partitions, which release a few cycles later, run
  assign access_start = core_state == CORE_IDLE && request_seen && settle == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
      core_state <= CORE_IDLE;
      ack_level <= 1'b0;
      cfg_valid <= '0;
      port_select <= '0;
    end else begin
      if (settle != 3'd7) begin
        settle <= settle + 3'd1;
      end
      cfg_valid <= '0;
      case (core_state)
        CORE_IDLE: begin
          if (access_start) begin
            if (port_block) begin
              cfg_valid[port_number] <= 1'b1;
              port_select <= port_number;
              core_state <= CORE_PORT;
            end else begin
              ack_level <= 1'b1;
              core_state <= CORE_DONE;
            end
          end
        end
        CORE_PORT: begin
          if (cfg_done) begin
            ack_level <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        default: begin
          if (!request_seen) begin
            ack_level <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    reply_load = 1'b0;
    reply_next = '0;
    if (access_start && !port_block) begin
      reply_load = 1'b1;
      reply_next = (top_block && !request_write) ? top_read : '0;
    end else if (core_state == CORE_PORT && cfg_done) begin
      reply_load = 1'b1;
      reply_next = request_write ? '0 : cfg_result;
    end
  end

  pob_clock_gate u_reply_gate (
    .clk      (clk),
    .enable   (reply_load),
    .scan_en  (scan_en),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_data <= reply_next;
  end

  // top registers
  assign scratch_write = !rst_n || (access_start && request_write && top_block && request_addr[4:2] == 3'd4);

  pob_clock_gate u_scratch_gate (
    .clk      (clk),
    .enable   (scratch_write),
    .scan_en  (scan_en),
    .gated_clk(scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= request_wdata;
    end
  end

  // write counters
  // the pulses come from registers at the link band and the spine and are
  // registered again here, so the counters lag the link by two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_count <= 1'b0;
      rx_count <= 1'b0;
    end else begin
      tx_count <= tx_write;
      rx_count <= rx_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_writes <= '0;
    end else if (tx_count) begin
      tx_writes <= tx_writes + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_writes <= '0;
    end else if (rx_count) begin
      rx_writes <= rx_writes + 32'd1;
    end
  end

  // partition register bus
  pob_clock_gate u_cfg_gate (
    .clk      (clk),
    .enable   (access_start && port_block),
    .scan_en  (scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write <= request_write;
    cfg_addr <= request_addr[9:2];
    cfg_wdata <= request_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= core_state == CORE_PORT && cfg_ready[port_select];
    end
  end

  pob_clock_gate u_cfg_result_gate (
    .clk      (clk),
    .enable   (cfg_ready[port_select]),
    .scan_en  (scan_en),
    .gated_clk(cfg_result_clk)
  );

  always_ff @(posedge cfg_result_clk) begin
    cfg_result <= cfg_rdata[port_select];
  end

endmodule
