`timescale 1ns / 1ps

package pob_ref_model_pkg;

  typedef enum {PENDING, OPTIONAL, DELIVERED, LOST} write_state_e;

  class pob_write;
    int unsigned id;
    bit remote;
    int port;
    int dest;
    bit flag;
    int beats;
    logic [63:0] header;
    logic [127:0] data [4];
    write_state_e state;
    bit overtaken;
    realtime accepted_at;

    function string describe();
      string kind;
      string source;
      string target;
      kind = flag ? "flag" : "data";
      source = remote ? "peer" : "local";
      target = remote ? "local" : "peer";
      return $sformatf("%s write %0d (%s port %0d to %s device %0d, %0d beats, accepted at %0t)", kind, id, source,
                       port, target, dest, beats, accepted_at);
    endfunction
  endclass

  typedef struct {
    logic [31:0] base_lo;
    logic [31:0] base_hi;
    logic [31:0] limit_lo;
    logic [31:0] limit_hi;
    logic [31:0] ctrl;
  } window_t;

  class pob_ref_model;
    pob_write by_id [int unsigned];
    pob_write streams [int][$];
    pob_write recent [8][$];
    window_t windows [8][8];
    int unsigned miss_count [8];
    int unsigned write_count [8];
    int unsigned next_id;
    int errors;
    int max_messages;
    int delivered_count;
    int lost_count;
    bit port_in_reset [8];
    bit core_in_reset;
    bit link_failed;

    function new();
      next_id = 1;
      max_messages = 20;
      clear_windows();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_messages)
        $display("BENCH FAIL at %0t: %s", $realtime, message);
    endfunction

    function void clear_windows();
      foreach (windows[port, w])
        windows[port][w] = '{default: '0};
    endfunction

    function int stream_key(bit remote, int port, int dest);
      return (remote ? 64 : 0) + port * 8 + dest;
    endfunction

    // registers

    function logic [31:0] register_mask(logic [15:0] address);
      logic [15:0] offset;
      if (address < 16'h1000 || address >= 16'h3000)
        return 32'h0;
      offset = (address - 16'h1000) & 16'h03FC;
      if (offset >= 16'h0100)
        return 32'h0;
      case (offset & 16'h001C)
        16'h0000: return 32'hFFFF_F000;
        16'h0004: return 32'h0000_FFFF;
        16'h0008: return 32'hFFFF_F000;
        16'h000C: return 32'h0000_FFFF;
        16'h0010: return 32'h0000_0071;
        default: return 32'h0;
      endcase
    endfunction

    function void register_write(logic [15:0] address, logic [31:0] value);
      int port;
      int w;
      logic [31:0] masked;
      address[1:0] = 2'b00;
      masked = value & register_mask(address);
      if (address < 16'h1000 || address >= 16'h3000)
        return;
      port = (address - 16'h1000) >> 10;
      if (((address >> 2) & 16'h00FF) >= 16'h0040)
        return;
      w = (address >> 5) & 7;
      case (address & 16'h001C)
        16'h0000: windows[port][w].base_lo = masked;
        16'h0004: windows[port][w].base_hi = masked;
        16'h0008: windows[port][w].limit_lo = masked;
        16'h000C: windows[port][w].limit_hi = masked;
        16'h0010: windows[port][w].ctrl = masked;
        default: ;
      endcase
    endfunction

    function logic [31:0] window_register(logic [15:0] address);
      int port;
      int w;
      port = (address - 16'h1000) >> 10;
      w = (address >> 5) & 7;
      case (address & 16'h001C)
        16'h0000: return windows[port][w].base_lo;
        16'h0004: return windows[port][w].base_hi;
        16'h0008: return windows[port][w].limit_lo;
        16'h000C: return windows[port][w].limit_hi;
        16'h0010: return windows[port][w].ctrl;
        default: return 32'h0;
      endcase
    endfunction

    function int route(int port, logic [47:0] address);
      logic [35:0] page;
      logic [35:0] base;
      logic [35:0] limit;
      page = address[47:12];
      for (int w = 0; w < 8; w++) begin
        base = {windows[port][w].base_hi[15:0], windows[port][w].base_lo[31:12]};
        limit = {windows[port][w].limit_hi[15:0], windows[port][w].limit_lo[31:12]};
        if (windows[port][w].ctrl[0] && base <= page && page <= limit)
          return windows[port][w].ctrl[6:4];
      end
      return -1;
    endfunction

    // acceptance

    function pob_write record(bit remote, int port, int dest, logic [63:0] header, logic [127:0] data [4]);
      pob_write write;
      write = new();
      write.id = data[0][31:0];
      write.remote = remote;
      write.port = port;
      write.dest = dest;
      write.flag = header[50];
      write.beats = header[50] ? 1 : int'(header[49:48]) + 1;
      write.header = {10'b0, 3'(port), header[50:0]};
      if (write.flag)
        write.header[49:48] = 2'b00;
      for (int k = 0; k < 4; k++)
        write.data[k] = k < write.beats ? data[k] : '0;
      write.state = PENDING;
      write.accepted_at = $realtime;
      if (by_id.exists(write.id))
        fail($sformatf("bench reused write id %0d", write.id));
      by_id[write.id] = write;
      streams[stream_key(remote, port, dest)].push_back(write);
      return write;
    endfunction

    function pob_write accept_local(int port, logic [63:0] header, logic [127:0] data [4]);
      pob_write write;
      int dest;
      dest = route(port, header[47:0]);
      if (dest < 0) begin
        miss_count[port]++;
        return null;
      end
      write_count[port]++;
      write = record(0, port, dest, header, data);
      if (core_in_reset || port_in_reset[port] || link_failed)
        write.state = OPTIONAL;
      recent[port].push_back(write);
      if (recent[port].size() > 16)
        void'(recent[port].pop_front());
      return write;
    endfunction

    function pob_write accept_remote(int port, int dest, logic [63:0] header, logic [127:0] data [4]);
      return record(1, port, dest, header, data);
    endfunction

    function int unsigned new_id();
      return next_id++;
    endfunction

    // delivery

    function void deliver(bit remote, int dest, logic [63:0] header, logic [127:0] data [4]);
      pob_write write;
      int unsigned id;
      int key;
      id = data[0][31:0];
      if (!by_id.exists(id)) begin
        fail($sformatf("%s device %0d received a write that was never accepted (header %h, beat 0 %h)",
                       remote ? "local" : "peer", dest, header, data[0]));
        return;
      end
      write = by_id[id];
      if (write.remote != remote || write.dest != dest) begin
        fail($sformatf("%s reached %s device %0d", write.describe(), remote ? "local" : "peer", dest));
        return;
      end
      if (write.state == DELIVERED) begin
        fail($sformatf("%s delivered twice", write.describe()));
        return;
      end
      if (write.state == LOST) begin
        fail($sformatf("%s delivered after a core reset or link error cleared it", write.describe()));
        return;
      end
      if (write.overtaken)
        fail($sformatf("%s delivered after a later flag of its port and destination", write.describe()));
      if (header[53:0] !== write.header[53:0])
        fail($sformatf("%s header %h, expected %h", write.describe(), header[53:0], write.header[53:0]));
      for (int k = 0; k < write.beats; k++)
        if (data[k] !== write.data[k])
          fail($sformatf("%s beat %0d is %h, expected %h", write.describe(), k, data[k], write.data[k]));

      key = stream_key(write.remote, write.port, write.dest);
      if (write.flag) begin
        foreach (streams[key][i]) begin
          if (streams[key][i] == write)
            break;
          if (streams[key][i].state == PENDING)
            fail($sformatf("%s delivered before earlier %s", write.describe(), streams[key][i].describe()));
          else if (streams[key][i].state == OPTIONAL)
            streams[key][i].overtaken = 1;
        end
      end
      write.state = DELIVERED;
      delivered_count++;
      while (streams[key].size() > 0 &&
             (streams[key][0].state inside {DELIVERED, LOST} || streams[key][0].overtaken))
        void'(streams[key].pop_front());
    endfunction

    // resets and link error

    function void mark_optional(bit remote_side, int remote, int dest);
      foreach (streams[key]) begin
        foreach (streams[key][i]) begin
          pob_write write = streams[key][i];
          if (write.state == PENDING && (remote_side == 0 || write.remote == remote) &&
              (dest < 0 || write.dest == dest))
            write.state = OPTIONAL;
        end
      end
    endfunction

    function void port_reset_start(int port);
      port_in_reset[port] = 1;
      foreach (recent[port][i])
        if (recent[port][i].state == PENDING)
          recent[port][i].state = OPTIONAL;
      mark_optional(1, 1, port);
    endfunction

    function void port_reset_end(int port);
      port_in_reset[port] = 0;
      recent[port].delete();
    endfunction

    function void core_reset_start();
      core_in_reset = 1;
      mark_optional(0, 0, -1);
    endfunction

    function void core_reset_end();
      core_in_reset = 0;
      link_failed = 0;
      foreach (streams[key]) begin
        foreach (streams[key][i]) begin
          if (streams[key][i].state inside {PENDING, OPTIONAL}) begin
            streams[key][i].state = LOST;
            lost_count++;
          end
        end
      end
      streams.delete();
      foreach (recent[port]) begin
        recent[port].delete();
        miss_count[port] = 0;
        write_count[port] = 0;
      end
      clear_windows();
    endfunction

    function void link_error();
      link_failed = 1;
      mark_optional(0, 0, -1);
    endfunction

    // completion

    function int pending_count();
      int count;
      count = 0;
      foreach (streams[key])
        foreach (streams[key][i])
          if (streams[key][i].state == PENDING)
            count++;
      return count;
    endfunction

    function void report_pending(int limit);
      int shown;
      shown = 0;
      foreach (streams[key])
        foreach (streams[key][i])
          if (streams[key][i].state == PENDING && shown < limit) begin
            fail($sformatf("%s never delivered", streams[key][i].describe()));
            shown++;
          end
    endfunction

    function int waiting_flags(bit remote, int port, int dest);
      int count;
      int key;
      count = 0;
      key = stream_key(remote, port, dest);
      if (streams.exists(key))
        foreach (streams[key][i])
          if (streams[key][i].flag && streams[key][i].state inside {PENDING, OPTIONAL})
            count++;
      return count;
    endfunction
  endclass

endpackage
