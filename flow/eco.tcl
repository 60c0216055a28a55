source flow/load.tcl
source flow/constraints.tcl

# setup and hold repair on extracted wires, rerouting what it changes
set rules $platform/rcx_patterns.rules
repair_routed_timing -rounds 3 -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $rules] -design_args [list -case_ports]

set stem [file rootname $::env(OUTPUT_DB)]
detailed_route -output_drc $stem.drc -check_only
check_antennas -report_file $stem.antenna
write_db $::env(OUTPUT_DB)
