include = ["signoff/pob_port_g1125.limits.toml", "signoff/pob_port.shared.toml"]
design = "designs/pob_port_g1125.json"

# the layout's latest database, as DEF
[vars]
layout = "build/pob_port_g1125/final.def"

[files]
synth = "build/pob_port_g1125/synth.v"
def = "$layout"
gds = "build/pob_port_g1125/pob_port.gds"

# 65,536 misses a port, which outlast the bench's budget of twelve short runs
[[extra_bench]]
top = "pob_tb"
files = ["rtl/pob_sram_256x128.sv", "rtl/pob_sram_256x64.sv", "rtl/pob_link_tx.sv", "rtl/pob_link_rx.sv",
         "rtl/pob_csr.sv", "rtl/pob_fence_unit.sv", "rtl/pob_tx_queue.sv", "rtl/pob_rx_queue.sv", "rtl/pob_top.sv",
         "tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tb/pob_ref_model.sv", "tb/pob_tb_pkg.sv",
         "tb/pob_device.sv", "tb/pob_csr_host.sv", "tb/pob_peer.sv", "tb/pob_tb.sv"]
plusargs = ["+test=miss_count"]

[[mode]]
name = "func"
sdc = ["constraints/pob_port_g1125.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pob_port_g1125.shift.sdc"]

# core-side pins, registered at both ends; the split of the cycle with the top
# is derived in the functional constraints
[[timing.port]]
name = ["tx_*", "rx_*", "tok_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# outline at the grade's RTL freeze: the grade adds no cell area, so it is the
# 1.0625 GHz partition's (110.538 x 110.430 um, 58% utilization with scan)
[[goal]]
figure = "die_area_um2"
max = 12210
