source flow/load.tcl

set folder $::env(OUTPUT_FOLDER)

# every cell, with the supply connections
write_verilog -include_pwr_gnd $folder/${design}_physical.v

# the logic alone: fillers, decaps and taps go, tie cells stay
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in $physical_types} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $folder/$design.v
