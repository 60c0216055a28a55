source scripts/timing_session.tcl

# crossings inside the partitions
# the top's constraints see a partition only through its timing view, which has
# no path between its clocks, so the clock-to-clock exceptions of the
# partition's own constraints are applied to each copy here, with its clocks
# renamed to the top clocks that reach its pins
set partition_clocks {}
set exceptions {}
# the period-bound exceptions read the partition's own period
source flow/sdc_text.tcl
unset -nocomplain core_period
foreach line [split [sdc_text $::env(PORT_SDC)] \n] {
  set line [string trim $line]
  if {[regexp {^(set core_period |if \{!\[info exists core_period\]\} )} $line]} {
    eval $line
  }
  if {[regexp {^create_clock .*-name (\S+) .*\[get_ports (\S+)\]} $line -> clock pin]} {
    dict set partition_clocks $clock $pin
  }
  if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $line] && [string match "*get_clocks*" $line] &&
      ![regexp {get_(ports|pins|cells|nets)} $line]} {
    lappend exceptions $line
  }
}
foreach partition $partitions {
  set names {}
  dict for {clock pin} $partition_clocks {
    set reaching [get_property [get_pins [get_full_name $partition]/$pin] clocks]
    if {[llength $reaching] == 1} {
      lappend names "get_clocks $clock\]" "get_clocks [get_name [lindex $reaching 0]]\]"
    }
  }
  foreach exception $exceptions {
    set exception [string map $names $exception]
    puts "INFO [get_full_name $partition]: $exception"
    eval $exception
  }
}

# worst slack, total and count of failing endpoints, each side
proc worst_of {paths} {
  set worst nan
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "nan" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set results {}
foreach {side delay} {setup max hold min} {
  set worst [worst_of [find_timing_paths -path_delay $delay -group_path_count 1]]
  set failing {}
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      lappend failing $path
      set total [expr {$total + $slack}]
    }
  }
  dict set results $side [list $worst $total [llength $failing]]
  dict set failing_paths $side $failing
}

# paths through the partitions' pins, which neither level's sign-off times whole
set boundary_pins {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects $partition] {
    if {![llength [get_property $pin clocks]]} {
      lappend boundary_pins $pin
    }
  }
}
foreach {side delay} {setup max hold min} {
  dict set boundary $side [worst_of [find_timing_paths -through $boundary_pins -path_delay $delay -group_path_count 1]]
}

# where the failing paths start and end
proc place_of {object} {
  if {[get_property $object is_port]} {
    return port
  }
  if {[regexp {^(u_port[0-9]+)/} [get_full_name $object] -> partition]} {
    return $partition
  }
  return top
}
set places {}
foreach side {setup hold} {
  foreach path [dict get $failing_paths $side] {
    set from [place_of [get_property $path startpoint]]
    set to [place_of [get_property $path endpoint]]
    if {"port" in [list $from $to]} {
      set place "top ports"
    } elseif {$from ne $to} {
      set place "between levels"
    } elseif {$from eq "top"} {
      set place "inside the top"
    } else {
      set place "inside a partition"
    }
    dict lappend places "$side $place" [get_property $path slack]
  }
}

# summary row and the worst paths
lassign [dict get $results setup] setup_wns setup_tns setup_failing
lassign [dict get $results hold] hold_wns hold_tns hold_failing
set name $mode/$corner
set passed [expr {$setup_wns ne "nan" && $hold_wns ne "nan" && $setup_failing == 0 && $hold_failing == 0}]
set row [open $::env(ROW) w]
puts $row [format "%-6s %-8s %12.1f %12.1f %12.1f %8d %12.1f %8d %12.1f %12.1f  %s" $mode $corner $setup_wns $hold_wns \
  $setup_tns $setup_failing $hold_tns $hold_failing [dict get $boundary setup] [dict get $boundary hold] \
  [expr {$passed ? "pass" : "FAIL"}]]
close $row

set report $::env(REPORT)
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $report
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
foreach delay {max min} {
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if {$worst ne ""} {
    report_checks -path_delay $delay -to [get_property $worst endpoint] -format full_clock_expanded -fields {slew fanout} -digits 1 >> $report
  }
}

set breakdown [open $report a]
puts $breakdown [format "\n%-6s %-20s %8s %12s" side "failing paths" count worst_ps]
dict for {key slacks} $places {
  set side [lindex $key 0]
  set place [lrange $key 1 end]
  puts $breakdown [format "%-6s %-20s %8d %12.1f" $side $place [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  puts [format "INFO flat:%s %s failing %s: %d paths, worst %.1f ps" $name $side $place [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $breakdown
puts [format "INFO flat:%s through the partition pins: setup %.1f ps, hold %.1f ps" $name [dict get $boundary setup] \
  [dict get $boundary hold]]

set summary [format "flat:%s setup %.1f ps (%d failing, TNS %.1f ps), hold %.1f ps (%d failing, TNS %.1f ps)" $name \
  $setup_wns $setup_failing $setup_tns $hold_wns $hold_failing $hold_tns]
if {$passed} {
  puts "PASS $summary"
} else {
  puts "FAIL $summary"
  exit 1
}
