source flow/load.tcl

# cut resistance of flow/load.tcl scaled, the rest as in flow/final.tcl
set scale $::env(VIA_SCALE)
foreach cut {V1 V2 V3 V4 V5 V6 V7 V8} {
  set layer [[ord::get_db_tech] findLayer $cut]
  $layer setResistance [expr {[$layer getResistance] * $scale}]
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $::env(OUTPUT_SPEF)
