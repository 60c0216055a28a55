source flow/load.tcl
source flow/constraints.tcl
set block [ord::get_db_block]

# clock wires go on M5, whose resistance is far below the platform's estimate
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# memories: clock pins off the tree while it is built, hung on it early after
set memory_clocks {}
if {[info exists memory_clock_levels]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $payload_cell $header_cell]} {
      set pin [$inst findITerm $memory_clock_pin]
      lappend memory_clocks $inst [$pin getNet]
      $pin disconnect
    }
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size

# constraints again behind the tree: port budgets count from the mean arrival
set ::clock_tree_built 1
foreach mode $modes {
  read_constraints [string map [list .func. .$mode.] $::env(SDC)] -mode $mode
}
set_mode [lindex $modes 0]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# each memory clock joins the tree early, as the skew schedule sets
if {[llength $memory_clocks]} {
  source flow/memory_clocks.tcl
  estimate_parasitics -placement
}

# the platform bars the delay cells, which buy hold for less area than buffers
repair_timing -setup -setup_margin $setup_margin -few_cells
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
detailed_placement
check_placement -verbose

global_connect
write_db $::env(OUTPUT_DB)
