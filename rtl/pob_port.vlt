`verilator_config

// scan chains are stitched after synthesis, so scan_in has no load in RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/pob_port.sv" -match "*'scan_in'*"

// header bits that the interface defines as zero or not forwarded
lint_off -rule UNUSEDSIGNAL -file "*rtl/pob_port.sv" -match "*'dev_in_header'\[63:51\]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pob_port.sv" -match "*'rx_header'\[63:54\]*"
