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
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through u_core_reset_sync on core_clk, u_reg_core_reset_sync on reg_clk (the core reset as the register front end sees it) and u_reg_reset_sync on reg_clk"

[[crossing]]
scheme = "other"
from = ["port*_rst_n"]
to = ["u_port*.port_rst_n"]
modes = ["func"]
reason = "each port reset goes straight to its partition, which releases it through its own pob_reset_sync; the partition's sign-off checks that chain"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "the partitions' chain inputs are read only in shift mode, where scan_en selects every flop's shift input; in functional mode no flop captures them"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_level", "u_csr.ack_level"]
reason = "four-phase request and acknowledge of the register port, each level through a two-stage pob_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr.request_write", "u_csr.request_addr", "u_csr.request_wdata", "u_csr.reply_data"]
reason = "access and reply words, loaded before their request or acknowledge level changes and held until it returns"

# pins that the interface leaves idle
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "register addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["link_rx_ctl[22]", "link_rx_ctl[23]", "link_rx_ctl[24]", "link_rx_ctl[25]", "link_rx_ctl[26]",
         "link_rx_ctl[27]", "link_rx_ctl[28]", "link_rx_ctl[29]", "link_rx_ctl[30]", "link_rx_ctl[31]",
         "link_rx_ctl[32]", "link_rx_ctl[33]", "link_rx_ctl[34]", "link_rx_ctl[35]", "link_rx_ctl[36]",
         "link_rx_ctl[37]"]
reason = "no control message uses bits 37:22, which the peer sends as zero"

# scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain moves from one clock tree to another, transparent while the launching clock is low"
