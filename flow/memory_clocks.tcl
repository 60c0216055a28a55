# late arrival of a rising clock edge at a pin, in ps, in the main scene
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene [lindex $::modes 0]_$::corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late]} {
    error "memory clocks: no arrival of $clock at $pin"
  }
  return $late
}

# the buffers of the tree that a net feeds, through buffers only: a memory
# may join only the tree of the clock that it had, never a branch behind a
# clock gate, whose enable would stop it (a first version took any buffer
# that carried the clock, and a receive SRAM hung behind a gate lost its writes)
proc tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach wire $nets {
      foreach iterm [$wire getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          continue
        }
        lappend found $inst
        lappend next [$out getNet]
      }
    }
    set nets $next
  }
  return $found
}

# each memory clock pin joins the buffer of its tree that comes closest to
# the scheduled arrival, with its distance priced in ps per um
set mean [mean_clock_arrival $memory_clock [lindex $modes 0]_$corner]
set target [expr {$mean - $memory_clock_offset - $memory_buffer_delay}]
set trees [dict create]
foreach {inst net} $memory_clocks {
  set key [$net getName]
  if {[dict exists $trees $key]} {
    continue
  }
  set taps {}
  foreach buffer [tree_buffers $net] {
    if {[catch {clock_arrival [$buffer getName]/Y $memory_clock} arrival]} {
      continue
    }
    lassign [$buffer getLocation] x y
    lappend taps [list $arrival $x $y [[$buffer findITerm Y] getNet]]
  }
  if {![llength $taps]} {
    error "memory clocks: the tree of $key has no buffer that carries $memory_clock"
  }
  puts "memory clocks: [llength $taps] buffers in the tree of $key"
  dict set trees $key $taps
}
set dbu [$block getDbUnitsPerMicron]
set memories {}
foreach {inst net} $memory_clocks {
  set box [[$inst findITerm $memory_clock_pin] getBBox]
  set best ""
  set best_cost 1e18
  foreach tap [dict get $trees [$net getName]] {
    lassign $tap arrival x y tap_net
    set distance [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($dbu)}]
    # a wire longer than the tree's own gets buffers in line, each a buffer
    # delay later
    set line [expr {max(0, int(ceil($distance / $memory_max_wire)) - 1)}]
    set cost [expr {abs($arrival + $line * $memory_buffer_delay - $target) + $memory_wire_price * $distance}]
    # no memory earlier than the schedule's limit allows, with room for
    # what routing moves
    if {[info exists memory_offset_limit] && $mean - ($arrival + ($line + 1) * $memory_buffer_delay) > $memory_offset_limit} {
      set cost [expr {$cost + 1e9}]
    }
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
  lassign $best arrival x y
  set distance [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($dbu)}]
  set line [expr {max(0, int(ceil($distance / $memory_max_wire)) - 1)}]
  puts [format "memory clocks: %s %.0f um from its tree buffer, reached at %.1f ps, with %d buffers in line" \
    [$inst getName] $distance $arrival $line]

  # a buffer of its own beside the pin keeps the slew there within limits
  set name [string map {. _} [$inst getName]]_clock
  set buffer [insert_buffer -load_pins [list [$inst getName]/$memory_clock_pin] -buffer_cell $memory_clock_buffer \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net]

  # buffers in line from the memory's own buffer back to the tree's, evenly
  set load [get_full_name $buffer]/A
  for {set k $line} {$k >= 1} {incr k -1} {
    set share [expr {double($k) / ($line + 1)}]
    set at [list [expr {($x + $share * ([$box xCenter] - $x)) / double($dbu)}] \
      [expr {($y + $share * ([$box yCenter] - $y)) / double($dbu)}]]
    set buffer [insert_buffer -load_pins [list $load] -buffer_cell $memory_clock_buffer -location $at \
      -buffer_name ${name}_line_$k -net_name ${name}_line_${k}_net]
    set load [get_full_name $buffer]/A
  }
}
detailed_placement
estimate_parasitics -placement

# the scheduled sinks, written to the skew schedule once the tree is finished
set scheduled_sinks {}
foreach {inst level} $memories {
  lappend scheduled_sinks [$inst getName]/$memory_clock_pin $level $memory_clock_serves
}
