source flow/load.tcl
source flow/constraints.tcl

detailed_placement

# setup repair against ideal clocks, then legal again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# buffers from the placement repair join the supplies here
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog [file rootname $::env(OUTPUT_DB)].v
