include = "signoff/pob_top.limits.toml"
design = "designs/pob_top.json"

# the layout's latest database, as DEF, and the partition's views
[vars]
layout = "build/pob_top/8_detail_place.def"
port_views = "build/pob_port"

[files]
synth = "build/pob_top/synth.v"
def = "$layout"
gds = "build/pob_top/pob_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pob_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pob_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "pob_port"
lef = "$port_views/pob_port.lef"
gds = "$port_views/pob_port.gds"
lib = { slow = "$port_views/pob_port_slow.lib", typical = "$port_views/pob_port_typical.lib", fast = "$port_views/pob_port_fast.lib" }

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
reason = "asserted asynchronously and released through u_core_reset_sync on core_clk and u_reg_reset_sync on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_level", "u_csr.ack_level"]
reason = "four-phase request and acknowledge of the register port, each level through a two-stage pob_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr.request_write", "u_csr.request_addr", "u_csr.request_wdata", "u_csr.reply_data"]
reason = "access and reply words, loaded before their request or acknowledge level changes and held until it returns"
