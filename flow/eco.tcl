source flow/load.tcl
source flow/constraints.tcl
source tools/router_hooks.tcl
if {[info exists trunk_layers]} {
  source flow/trunk.tcl
  route_nets_on_layers [trunk_net_names] $trunk_layers
}

# setup and hold repair on extracted wires, rerouting what it changes
set rules $platform/rcx_patterns.rules
repair_routed $eco_setup_margin $eco_hold_margin $rules

# hold ends that the routed repair leaves just over zero, in either mode:
# each gets a delay cell of its own in front of its pin, the rest of the
# layout held in place. Ends fed from an input need setup to spare for the
# slowest delay cell as well, since the input budgets read up to 20 ps more
# setup here than in sign-off.

proc hold_patch_ends {floor} {
  set ends [dict create]
  foreach mode $::modes {
    set_mode $mode
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[get_ports -quiet $name] ne ""} {
        continue
      }
      set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set from_input [expr {[get_ports -quiet [get_full_name [get_property $path startpoint]]] ne ""}]
      set slack [get_property $path slack]
      if {[dict exists $ends $name]} {
        lassign [dict get $ends $name] worst fed
        dict set ends $name [list [expr {min($worst, $slack)}] [expr {$fed || $from_input}]]
      } else {
        dict set ends $name [list $slack $from_input]
      }
    }
  }
  set_mode [lindex $::modes 0]
  return $ends
}

# worst hold and setup slack at a pin over both modes
proc end_hold {name} {
  set worst 1e30
  foreach mode $::modes {
    set_mode $mode
    set slack [get_property [get_pins $name] slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  set_mode [lindex $::modes 0]
  return $worst
}

proc end_setup {name} {
  set worst 1e30
  foreach mode $::modes {
    set_mode $mode
    set slack [get_property [get_pins $name] slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  set_mode [lindex $::modes 0]
  return $worst
}

proc hold_patch {floor setup_floor cells} {
  set ends [hold_patch_ends $floor]
  puts [format "hold patch: %d ends under %.1f ps" [dict size $ends] $floor]
  if {![dict size $ends]} {
    return 0
  }

  # everything placed stays where it is; only the new cells are legalized
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  global_route -start_incremental
  set touched {}
  set added [dict create]
  set count 0
  dict for {name entry} $ends {
    lassign $entry slack from_input
    set setup [end_setup $name]
    set needed [expr {$setup_floor + 20.0 + ($from_input ? $::eco_input_setup_reserve : 0.0)}]
    if {$setup < $needed} {
      puts [format "hold patch: %s left, setup %.1f ps" $name $setup]
      continue
    }
    set net [[$::block findITerm $name] getNet]
    lappend touched [$net getName]
    incr count
    set buffer [insert_buffer -load_pins [get_pins $name] -buffer_cell [lindex $cells 0] \
      -buffer_name hold_patch_$count -net_name hold_patch_${count}_net]
    dict set added $name [list [get_full_name $buffer] 0 $needed]
  }

  # a larger delay cell where one is not enough, within the setup floor
  for {set round 0} {$round < [llength $cells] - 1} {incr round} {
    set again 0
    dict for {name entry} $added {
      lassign $entry buffer index needed
      if {[end_hold $name] < $floor && $index + 1 < [llength $cells] && [end_setup $name] > $needed} {
        incr index
        replace_cell $buffer [lindex $cells $index]
        dict set added $name [list $buffer $index $needed]
        incr again
      }
    }
    if {!$again} {
      break
    }
  }

  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  dict for {name entry} $added {
    set buffer [$::block findInst [lindex $entry 0]]
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
        lappend touched [$net getName]
      }
    }
  }
  foreach name [lsort -unique $touched] {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts [format "hold patch: %d delay cells" [dict size $added]]
  return [dict size $added]
}

# nets that scan_en and test_mode hold in every mode: the timer gives them
# no slew, so the repair passes them by, but sign-off judges their pins (an
# INVx4 of test_mode reached eight clock mux selects across the die with
# 446 ps of slew at SS). Freed in the functional mode for a last design
# repair, the rest of the layout held in place; nothing is timed after it.
proc repair_held_nets {ports} {
  if {[llength $::modes] > 1} {
    set_mode func
  }
  unset_case_analysis [get_ports $ports]
  set held {}
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  repair_design -slew_margin 10
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # new and resized cells: their nets are routed again
  set changed 0
  set touched {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
        lappend touched $net
      }
    }
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "held nets: $changed cells added or resized"
  return $changed
}

# clock nets with a sink over the clock slew limit on extracted wires: the
# net's buffer takes the next larger drive, the rest of the layout held in
# place (at 888 ps a BUFx4 leaf of the link transmit registers left 62 ps on
# 11 clock pins at SS, where its 20 flops span 56 um of wire)
proc repair_clock_slew {limit} {
  set sizes {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}
  set drivers {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$driver ne "NULL" && $worst > $limit} {
      lappend drivers $driver $worst
    }
  }
  if {![llength $drivers]} {
    puts "clock slew: no sink over $limit ps"
    return 0
  }

  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  set resized {}
  foreach {driver worst} $drivers {
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size suffix] ||
        [set at [lsearch -exact $sizes $size]] < 0 || $at + 1 >= [llength $sizes]} {
      puts [format "clock slew: %s (%s) left, %.1f ps" [$driver getName] $master $worst]
      continue
    }
    $driver setPlacementStatus PLACED
    replace_cell [$driver getName] [lindex $sizes $at+1]_$suffix
    lappend resized $driver
    puts [format "clock slew: %s %s to %s, %.1f ps" [$driver getName] $master [lindex $sizes $at+1]_$suffix $worst]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach driver $resized {
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  return [llength $resized]
}

set stem [file rootname $::env(OUTPUT_DB)]

# hold ends that the repair leaves under a floor, timed on extracted wires
set changed 0
if {[info exists eco_hold_floor]} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
  write_spef $stem.spef
  read_spef $stem.spef
  incr changed [hold_patch $eco_hold_floor $eco_setup_margin $hold_cells]
}
if {[info exists eco_clock_slew_limit]} {
  if {[llength $::modes] > 1} {
    set_mode func
  }
  extract_parasitics -ext_model_file $rules -allow_connection_faults
  write_spef $stem.spef
  read_spef $stem.spef
  incr changed [repair_clock_slew $eco_clock_slew_limit]
}
if {[info exists held_ports]} {
  incr changed [repair_held_nets $held_ports]
}
if {$changed} {
  detailed_route -output_drc $stem.drc -droute_end_iter 64
  set left [finish_detailed_route]
  puts "eco: $left routing violations left"
}

detailed_route -output_drc $stem.drc -check_only
check_antennas -report_file $stem.antenna
write_db $::env(OUTPUT_DB)
