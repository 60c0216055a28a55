# every pin in shift mode, against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# pins that the specification gives no driver or load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["port_rst_n", "core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through u_port_reset_sync on the port clock and u_core_reset_sync on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_inbound_fifo.write_code", "u_inbound_fifo.write_state", "u_inbound_fifo.read_code", "u_inbound_fifo.read_state",
        "u_outbound_fifo.write_code", "u_outbound_fifo.write_state", "u_outbound_fifo.read_code", "u_outbound_fifo.read_state"]
reason = "Gray-coded FIFO pointers and the FIFO reset handshake states, which change one bit a step, through two-stage pob_sync chains"

[[crossing]]
scheme = "qualified"
from = ["u_inbound_fifo.g_entry[*].entry_q", "u_outbound_fifo.g_entry[*].entry_q"]
reason = "FIFO words, read only after the synchronized write pointer shows them and held until the read pointer passes"

# pins that the interface leaves idle
[[allow]]
what = "unread_input"
names = ["dev_in_header[51]", "dev_in_header[52]", "dev_in_header[53]", "dev_in_header[54]", "dev_in_header[55]",
         "dev_in_header[56]", "dev_in_header[57]", "dev_in_header[58]", "dev_in_header[59]", "dev_in_header[60]",
         "dev_in_header[61]", "dev_in_header[62]", "dev_in_header[63]"]
reason = "a device drives header bits 63:51 as zero and the bridge ignores them; the top adds the source port"

[[allow]]
what = "unread_input"
names = ["rx_header[54]", "rx_header[55]", "rx_header[56]", "rx_header[57]", "rx_header[58]",
         "rx_header[59]", "rx_header[60]", "rx_header[61]", "rx_header[62]", "rx_header[63]"]
reason = "only bits 53:0 of a received header reach the device, so the destination, epoch and zero bits are not stored"

[[allow]]
what = "constant_output"
names = ["dev_out_header[54]", "dev_out_header[55]", "dev_out_header[56]", "dev_out_header[57]", "dev_out_header[58]",
         "dev_out_header[59]", "dev_out_header[60]", "dev_out_header[61]", "dev_out_header[62]", "dev_out_header[63]"]
reason = "the bridge drives the device's header with bits 53:0 of the received header and zeros above"

# scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain moves from one clock tree to another, transparent while the launching clock is low"
