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
