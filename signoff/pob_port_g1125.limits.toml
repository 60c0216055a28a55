# pob_port_g1125: the port partition in the 1.125 GHz speed grade, hardened once and placed eight times
kind = "block"
kit = "asap7"

# planned 24,000 cells; the ceiling is twice that
cells = 48000

# 1% of the 3% static drop budget; the top takes the other 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "port_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# device ports at the partition's outer edge, 450 ps outside each way
[[timing.port]]
name = "dev_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

