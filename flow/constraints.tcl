# constraints that match nothing are errors here, not warnings
proc read_constraints {sdc args} {
  tee -variable sdc_messages [list read_sdc {*}$args $sdc]
  foreach line [split $sdc_messages \n] {
    if {([string match -nocase "*warning*" $line] && ![regexp {STA-(1556|1122|3793)} $line]) || [string match -nocase "*error*" $line]} {
      error "constraints: $sdc: $line"
    }
  }
}

# behind the tree, port budgets count from the mean clock arrival, and the
# register nearest the mean is chosen on estimated wires: chosen on ideal
# ones, the reference of the routed top stood 180 ps before the mean at SS,
# and hold repair on the routed database spent 6,611 buffers on the link
# inputs against it
source $platform/setRC.tcl
if {[info exists ::env(TREE_BUILT)]} {
  set ::clock_tree_built 1
}
proc wires_for_reference {} {
  if {[info exists ::clock_tree_built] && ![info exists ::env(SPEF)]} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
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
  wires_for_reference
  foreach mode $modes {
    read_constraints [string map [list .func. .$mode.] $::env(SDC)] -mode $mode
  }
  set_mode [lindex $modes 0]
} else {
  wires_for_reference
  read_constraints $::env(SDC)
}
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# sign-off times a reference pin's clock on the launching register's own
# side of the derate, late on setup, so the path that both share cancels and
# no credit is due. The router takes the reference early and credits only the
# shared path, which reads every link output short by the spread of the
# reference's own branch (31.9 ps at SS on the layout of run
# signoff-5e3d243). Behind the tree the output budget gives that spread back,
# counted against the largest credit of any transmit path, so that no output
# reads better here than in sign-off.
proc uncredited_link_margin {} {
  if {![info exists ::clock_tree_built] || ![info exists ::link_side] || ![info exists ::link_budget]} {
    return
  }
  set several [expr {[llength $::modes] > 1 || [llength $::corners] > 1}]
  if {$several} {
    set_mode func
  }
  if {![info exists ::env(SPEF)]} {
    estimate_parasitics -placement
  }

  set at [lsearch -exact $::link_side -reference_pin]
  if {$at >= 0} {
    set reference [lindex $::link_side $at+1]
    set clock [lindex $::link_side [lsearch -exact $::link_side -clock]+1]
    set scene [expr {$several ? [list -scene func_$::corner] : {}}]
    with_output_to_variable text [list report_arrival {*}$scene -digits 3 $reference]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "constraints: no arrival of $clock at the link reference [get_full_name $reference]"
    }
    set credit 0.0
    set scenes [expr {$several ? [list -scenes func_$::corner] : {}}]
    foreach end [find_timing_paths -to [get_ports link_tx_*] -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$scenes] {
      set credit [expr {max($credit, [sta::time_sta_ui [$end check_crpr]])}]
    }
    set branch [expr {$late - $early - $credit}]
    set_output_delay {*}$::link_side -max [expr {$::link_budget - $branch}] [get_ports link_tx_*]
    puts [format "constraints: link output budget %.1f ps less for the reference's own branch (arrival %.1f to %.1f ps, shared path credited %.1f ps)" \
      $branch $early $late $credit]
  }
  # the reference is chosen on estimated wires, and the routed tree came up
  # to 25 ps later than that estimate: the register that sign-off chose as
  # the receive inputs' reference lay 7.5 to 14 ps later than the layout's
  if {[info exists ::link_input_margin]} {
    set_input_delay {*}$::link_side -max [expr {$::link_budget + $::link_input_margin}] [get_ports link_rx_*]
    puts [format "constraints: link input budget %.1f ps for the reference's drift" $::link_input_margin]
  }
  if {$several} {
    set_mode [lindex $::modes 0]
  }
}
uncredited_link_margin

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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
