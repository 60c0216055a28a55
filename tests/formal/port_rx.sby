[options]
mode prove

[engines]
abc pdr

[script]
read -formal pob_port_rx.sv
read -formal pob_port_rx_mutant.sv
read -formal pob_clock_gate.sv
read -formal clock_gate_cell.sv
read -formal port_rx_miter.sv
prep -flatten -top port_rx_miter
opt_clean -purge
zinit -all

[files]
pob_port_rx.sv
pob_port_rx_mutant.sv
pob_clock_gate.sv
clock_gate_cell.sv
port_rx_miter.sv
