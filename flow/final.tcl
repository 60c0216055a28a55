source flow/load.tcl
source flow/constraints.tcl

# fillers in every gap of the rows
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set folder [file dirname $::env(OUTPUT_DB)]
write_db $::env(OUTPUT_DB)
write_def $folder/final.def
write_verilog $folder/final.v

# hand-off parasitics, one set of rules for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/final.spef
