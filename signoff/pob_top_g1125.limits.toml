# pob_top_g1125: the bridge's top level in the 1.125 GHz speed grade, with eight pob_port_g1125 partitions and ten SRAMs
kind = "block"
kit = "asap7"

# planned 18,000 cells of the top's own logic; the ceiling is twice that
cells = 36000

# 2% of the 3% static drop budget; each partition takes the other 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "port*_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# socket link on the north edge, 578 ps (65% of 888 ps) outside each way
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# device ports at the partitions' outer edges
[[timing.port]]
name = "dev*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# register port on the south edge
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# one 64-byte write every two core cycles in each direction
[[goal]]
figure = "bench_tx_cycles_per_kwrite"
max = 2000

[[goal]]
figure = "bench_rx_cycles_per_kwrite"
max = 2000

