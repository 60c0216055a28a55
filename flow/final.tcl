source flow/load.tcl
source flow/constraints.tcl

# the netlist goes out before the fillers, which have no function
set folder [file dirname $::env(OUTPUT_DB)]
write_verilog $folder/final.v

# fillers in every gap of the rows
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT_DB)
write_def $folder/final.def

# hand-off parasitics, one set of rules for every corner
# a route with shorts left still gets parasitics, so that the hand-off views
# and the own checks can run on it; sign-off judges the shorts
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $folder/final.spef
