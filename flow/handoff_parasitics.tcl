source flow/load.tcl

set folder $::env(OUTPUT_FOLDER)

# the kit's rules hold a single model, which serves every corner, so the
# files of the three corners carry the same parasitics
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
foreach corner_name {slow typical fast} {
  write_spef $folder/${design}_$corner_name.spef
}
