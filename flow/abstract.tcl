source flow/load.tcl

# the timing views come from constraints without set_driving_cell, which would
# otherwise be counted into every arc of the model
set source [open $::env(SDC)]
set views_sdc $build/${design}_views.sdc
set target [open $views_sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
set ::env(SDC) $views_sdc
source flow/constraints.tcl

read_spef $::env(SPEF)
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
