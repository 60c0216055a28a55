source flow/load.tcl
source $platform/setRC.tcl
write_verilog $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)
