include = "signoff/pob_port.limits.toml"
design = "designs/pob_port.json"

[files]
synth = "build/pob_port/synth.v"
def = "build/pob_port/6_final.def"
gds = "build/pob_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pob_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pob_port.shift.sdc"]

# core-side pins, registered at both ends; the split of the cycle with the top
# is derived in the functional constraints
[[timing.port]]
name = ["tx_*", "rx_*", "tok_*", "cfg_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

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
from = ["port_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through u_port_reset_sync on the port clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_inbound_fifo.write_code", "u_inbound_fifo.write_state", "u_inbound_fifo.read_code", "u_inbound_fifo.read_state",
        "u_outbound_fifo.write_code", "u_outbound_fifo.write_state", "u_outbound_fifo.read_code", "u_outbound_fifo.read_state"]
reason = "Gray-coded FIFO pointers and the FIFO reset handshake states, which change one bit a step, through two-stage pob_sync chains"

[[crossing]]
scheme = "qualified"
from = ["u_inbound_fifo.g_entry[*].entry_q", "u_outbound_fifo.g_entry[*].entry_q"]
reason = "FIFO words, read only after the synchronized write pointer shows them and held until the read pointer passes"
