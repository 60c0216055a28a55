# late arrival of a rising clock edge at a pin, in ps, in the main scene
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene [lindex $::modes 0]_$::corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late]} {
    error "memory clocks: no arrival of $clock at $pin"
  }
  return $late
}

# each memory clock pin joins the buffer of the tree that comes closest to
# the scheduled arrival, with its distance priced in ps per um
set mean [mean_clock_arrival $memory_clock [lindex $modes 0]_$corner]
set target [expr {$mean - $memory_clock_offset - $memory_buffer_delay}]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [[$inst findITerm Y] getNet] eq "NULL"} {
    continue
  }
  if {[catch {clock_arrival [$inst getName]/Y $memory_clock} arrival]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend taps [list $arrival $x $y [[$inst findITerm Y] getNet]]
}
set dbu [$block getDbUnitsPerMicron]
set memories {}
foreach {inst net} $memory_clocks {
  set box [[$inst findITerm $memory_clock_pin] getBBox]
  set best ""
  set best_cost 1e18
  foreach tap $taps {
    lassign $tap arrival x y tap_net
    set distance [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + $memory_wire_price * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  if {$best eq ""} {
    error "memory clocks: no buffer of $memory_clock for [$inst getName]"
  }
  [$inst findITerm $memory_clock_pin] connect [lindex $best 3]
  lappend memories $inst [[lindex $best 3] getName]

  # a buffer of its own beside the pin keeps the slew there within limits
  set name [string map {. _} [$inst getName]]_clock
  insert_buffer -load_pins [list [$inst getName]/$memory_clock_pin] -buffer_cell $memory_clock_buffer \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
}
detailed_placement
estimate_parasitics -placement

# the offsets as built, against the mean arrival at the registers
set mean [mean_clock_arrival $memory_clock [lindex $modes 0]_$corner]
set schedule [open [file dirname $::env(OUTPUT_DB)]/clock_offsets.tsv w]
puts $schedule "instance\toffset_ps\tnet\tserves"
foreach {inst level} $memories {
  set arrival [clock_arrival [$inst getName]/$memory_clock_pin $memory_clock]
  set offset [expr {$mean - $arrival}]
  puts $schedule [format "%s\t%.1f\t%s\t%s" [$inst getName] $offset $level $memory_clock_serves]
  puts [format "memory clocks: %s on %s, %.1f ps before the mean register arrival of %.1f ps" \
    [$inst getName] $level $offset $mean]
}
close $schedule
