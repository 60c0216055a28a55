include = ["signoff/pob_top_g1125.limits.toml", "signoff/pob_top.shared.toml"]
design = "designs/pob_top_g1125.json"

# the layout's latest database, as DEF, and the partition's views
[vars]
layout = "build/pob_top_g1125/final.def"
port_views = "build/pob_port_g1125"

[files]
synth = "build/pob_top_g1125/synth.v"
def = "$layout"
gds = "build/pob_top_g1125/pob_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pob_top_g1125.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pob_top_g1125.shift.sdc"]

# 65,536 misses a port, which outlast the bench's budget of twelve short runs
[[extra_bench]]
top = "pob_tb"
files = ["tb/pob_ref_model.sv", "tb/pob_tb_pkg.sv", "tb/pob_device.sv", "tb/pob_csr_host.sv", "tb/pob_peer.sv",
         "tb/pob_tb.sv"]
plusargs = ["+test=miss_count"]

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
report = "build/signoff/pob_port_g1125/report.json"
lib = { slow = "$port_views/pob_port_slow.lib", typical = "$port_views/pob_port_typical.lib", fast = "$port_views/pob_port_fast.lib" }

# link receive registers, clocked early for the hold check on their inputs
[[timing.offset]]
name = ["u_link_rx.*"]
reason = "the link receive registers hang on a branch of their own, built by flow/link_clocks.tcl to come at least 48 ps before the mean register arrival at FF as routed (the receive inputs need 43 ps), so that the link inputs need no hold delay; the skew schedule records each offset as built"

# outline at the grade's RTL freeze: the grade adds no cell area, so it is the
# 1.0625 GHz top's (389.664 x 582.390 um, 52% utilization at 1:1.5)
[[goal]]
figure = "die_area_um2"
max = 226940
