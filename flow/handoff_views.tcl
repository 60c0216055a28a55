source flow/load.tcl

# the view's constraints are the signed-off ones without set_driving_cell,
# which would otherwise be counted into every arc of the model
source flow/sdc_text.tcl
set views_sdc $build/${design}_views_$corner.sdc
set target [open $views_sdc w]
foreach line [split [sdc_text $::env(SDC)] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $target

# read as sign-off reads them, without the layout's own additions to the
# constraints. The layout leaves the device ports to sign-off by false paths,
# which would take their arcs out of the model. The parasitics are read again
# after set_load, which leaves the port nets timed wrongly until then.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [get_clocks -filter "is_virtual == false"]
read_spef $::env(SPEF)

write_timing_model -library_name ${design}_$corner $::env(OUTPUT_LIB)
if {[info exists ::env(OUTPUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}
