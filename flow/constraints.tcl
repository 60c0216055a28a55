# constraints that match nothing are errors here, not warnings
proc read_constraints {sdc args} {
  tee -variable sdc_messages [list read_sdc {*}$args $sdc]
  foreach line [split $sdc_messages \n] {
    if {([string match -nocase "*warning*" $line] && ![regexp {STA-(1556|1122|3793)} $line]) || [string match -nocase "*error*" $line]} {
      error "constraints: $sdc: $line"
    }
  }
}

# behind the tree, port budgets count from the mean clock arrival
if {[info exists ::env(TREE_BUILT)]} {
  set ::clock_tree_built 1
}

# one scene for each mode and corner once several are timed; the shift mode
# brings the scan paths into hold repair
set modes func
if {[info exists ::env(MODES)]} {
  set modes $::env(MODES)
}
if {[llength $modes] > 1 || [llength $corners] > 1} {
  foreach mode $modes {
    set_mode $mode
  }
  foreach mode $modes {
    foreach corner_name $corners {
      define_scene ${mode}_$corner_name -mode $mode -liberty [dict get $corner_libraries $corner_name]
    }
  }
  foreach mode $modes {
    read_constraints [string map [list .func. .$mode.] $::env(SDC)] -mode $mode
  }
  set_mode [lindex $modes 0]
} else {
  read_constraints $::env(SDC)
}
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# ports whose paths run only through a partition's view are left to
# sign-off; repair at this level cannot reach inside the partition
if {[info exists unrepaired_ports]} {
  foreach mode $modes {
    if {[llength $modes] > 1 || [llength $corners] > 1} {
      set_mode $mode
    }
    set_false_path -from [get_ports $unrepaired_ports]
    set_false_path -to [get_ports $unrepaired_ports]
  }
  if {[llength $modes] > 1 || [llength $corners] > 1} {
    set_mode [lindex $modes 0]
  }
}
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
