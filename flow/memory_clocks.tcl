# late arrival of a rising clock edge at a pin, in ps
proc clock_arrival {pin clock} {
  set text [report_arrival_text $pin]
  if {![regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late]} {
    error "memory clocks: no arrival of $clock at $pin"
  }
  return $late
}
proc report_arrival_text {pin} {
  tee -variable text -quiet [list report_arrival -digits 3 $pin]
  return $text
}

set mean [mean_clock_arrival $memory_clock [lindex $modes 0]_$corner]
set target [expr {$mean - $memory_clock_offset}]
puts [format "memory clocks: mean register arrival %.1f ps, memory target %.1f ps" $mean $target]

# the tree's buffers and their output arrivals
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  if {[catch {clock_arrival [$inst getName]/Y $memory_clock} arrival]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend taps [list $arrival $x $y [$output getNet]]
}
puts "memory clocks: [llength $taps] buffers of $memory_clock"

# each memory on the nearest buffer that is early enough
set dbu [$block getDbUnitsPerMicron]
foreach {inst net} $memory_clocks {
  set pin [$inst findITerm $memory_clock_pin]
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_cost 1e18
  foreach tap $taps {
    lassign $tap arrival x y tap_net
    if {$arrival > $target - $memory_wire_allowance} {
      continue
    }
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    set cost [expr {$distance + ($target - $arrival)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  if {$best eq ""} {
    error "memory clocks: no buffer of $memory_clock arrives early enough for [$inst getName]"
  }
  $pin connect [lindex $best 3]
  puts [format "memory clocks: %s on %s, %.1f ps at the buffer" [$inst getName] [[lindex $best 3] getName] [lindex $best 0]]
}
