source flow/load.tcl

# the timing views come from constraints without set_driving_cell, which would
# otherwise be counted into every arc of the model
source flow/sdc_text.tcl
set views_sdc $build/${design}_views.sdc
set target [open $views_sdc w]
foreach line [split [sdc_text $::env(SDC)] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $target
set ::env(SDC) $views_sdc
source flow/constraints.tcl

read_spef $::env(SPEF)

# the mean clock arrival at the registers behind each clock pin, at this
# corner: the top's port budgets and its trunks count from it, and the view
# hides it. The shift mode's file has the scan clock's.
set view_mode func
if {[info exists ::env(VIEW_MODE)]} {
  set view_mode $::env(VIEW_MODE)
}
set suffix [expr {$view_mode eq "func" ? "" : "_$view_mode"}]
set means [open $build/${design}_${corner}${suffix}_clocks.tcl w]
puts $means "# [file tail $build]/${design}_${corner}${suffix}_clocks.tcl: written by flow/abstract.tcl from the routed layout"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts $means [format "set partition_mean_arrival%s(%s) %.3f" $suffix $clock [mean_clock_arrival $clock]]
}
close $means
if {$view_mode ne "func"} {
  exit
}
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
