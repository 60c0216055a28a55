# clock slew limits as the constraints set them
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lassign [lsearch -all -inline -not -glob $args -*] limit objects
    foreach clock $objects {
      dict set ::slew_limits [get_name $clock] $limit
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

set port_budgets 0
source scripts/timing_session.tcl

# the specification's clock targets in ps; insertion counts from the level's
# own clock pins, so the partition alone has its share of the top's figure
set insertion_limits [dict get {
  pob_top {core_clk 600 port*_clk 350}
  pob_port {core_clk 300 port_clk 300}
} $design]
set skew_limits {core_clk 100 port*_clk 80}
set offset_limit 150

# a scheduled sink may stray from its listed offset by the skew that the tree
# is built for, since the schedule is written on the tree's estimated wires
set offset_tolerance 30

set passed 0
set failed 0
proc result {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}
proc limit_of {limits clock} {
  dict for {pattern value} $limits {
    if {[string match $pattern $clock]} {
      return $value
    }
  }
  return ""
}
proc ps {value} {
  return [format %.1f $value]
}
set prefix $level/$mode/$corner

# clock schedule of the top
# offsets are in ps, positive where a sink is clocked ahead of the mean register
set schedule {}
if {$design eq "pob_top"} {
  set offsets $::env(OFFSETS)
  if {![file readable $offsets]} {
    result 0 schedule "$offsets not found"
  } else {
    set source [open $offsets]
    foreach line [split [read $source] \n] {
      lassign [regexp -all -inline {\S+} $line] instance offset offset_fast
      if {[string is double -strict $offset]} {
        # offsets at the slow and the fast corner, and between them at typical
        if {[string is double -strict $offset_fast]} {
          set offset [dict get [dict create slow $offset fast $offset_fast typical [expr {($offset + $offset_fast) / 2.0}]] $corner]
        }
        dict set schedule $instance $offset
      } elseif {$instance ne "" && $offset ne "offset_ps"} {
        result 0 schedule "unreadable line in $offsets: $line"
      }
    }
    close $source
  }
}

# clock arrival at every register and memory clock pin, midway between early
# and late so that the derates cancel
set sinks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  foreach {edge edge_time} [list rise 0.0 fall [expr {$period / 2}]] {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      set instance [get_property $pin instance]
      set instance_name [get_full_name $instance]
      set own 0
      if {[get_property $instance is_memory]} {
        set group memories
      } elseif {$design eq "pob_top" && [regexp {^(u_port[0-9]+)/} $instance_name -> partition]} {
        set group $partition
      } else {
        set group registers
        set own 1
      }
      if {[dict exists $schedule $instance_name]} {
        set group scheduled
      }
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        set group untimed
        set early 0.0
        set late 0.0
      }
      dict lappend sinks $name [list [expr {($early + $late) / 2 - $edge_time}] $group $instance_name [get_full_name $pin] $own]
    }
  }
}

# arrival by group
set table [open $::env(TABLE) w]
puts $table [format "%-9s %-6s %-8s %-10s %-10s %7s %8s %8s %8s" level mode corner clock group sinks min_ps mean_ps max_ps]
dict for {clock entries} $sinks {
  set groups {}
  foreach entry $entries {
    dict lappend groups [lindex $entry 1] [lindex $entry 0]
  }
  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    puts $table [format "%-9s %-6s %-8s %-10s %-10s %7d %8.1f %8.1f %8.1f" $level $mode $corner $clock $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  }
}
close $table
puts [string trimright [exec cat $::env(TABLE)]]

# insertion, skew and offsets of each clock
if {$mode eq "shift"} {
  puts "INFO $prefix: scan_clk insertion and skew are reported, not judged, because the limits are set for the functional clocks"
}
set scheduled_found {}
set figures [open [file rootname $::env(TABLE)]_figures.tsv w]
puts $figures [join {kind clock value_ps limit_ps result detail} \t]
set offset_figures [open [file rootname $::env(TABLE)]_offsets.tsv w]
puts $offset_figures [join {instance pin scheduled_ps measured_ps arrival_ps reference_ps tolerance_ps limit_ps result} \t]
dict for {clock entries} $sinks {
  set insertion_limit [limit_of $insertion_limits $clock]
  set skew_limit [limit_of $skew_limits $clock]
  if {$mode eq "shift"} {
    set insertion_limit ""
    set skew_limit ""
  }

  set untimed [lsearch -all -index 1 $entries untimed]
  if {[llength $untimed]} {
    result 0 arrival:$prefix/$clock "[llength $untimed] sinks without a clock arrival, such as [lindex $entries [lindex $untimed 0] 3]"
    continue
  }

  # offsets count from the mean arrival at the top's own registers, scheduled
  # ones included, as the schedule is written
  set own_times [lmap entry [lsearch -all -inline -index 4 $entries 1] {lindex $entry 0}]
  set reference [expr {[llength $own_times] ? [tcl::mathop::+ {*}$own_times] / [llength $own_times] : 0.0}]

  # scheduled sinks are placed back where their offset puts them
  set placed {}
  foreach entry $entries {
    lassign $entry time group instance pin
    if {$group eq "scheduled"} {
      set offset [dict get $schedule $instance]
      set measured [expr {$reference - $time}]
      dict set scheduled_found $instance 1
      set detail "[ps $offset] ps early in the schedule, [ps $measured] ps measured at $pin"
      if {$insertion_limit eq ""} {
        puts "INFO offset:$prefix/$instance: $detail"
        set verdict info
      } else {
        set ok [expr {$offset >= 0 && $offset <= $offset_limit && $measured >= 0 && $measured <= $offset_limit
          && abs($measured - $offset) <= $offset_tolerance}]
        result $ok offset:$prefix/$instance \
          "$detail, limits 0 to $offset_limit ps early and $offset_tolerance ps from the schedule"
        set verdict [expr {$ok ? "pass" : "FAIL"}]
      }
      puts $offset_figures [join [list $instance $pin [ps $offset] [ps $measured] [ps $time] [ps $reference] \
        $offset_tolerance $offset_limit $verdict] \t]
      set time [expr {$time + $offset}]
    }
    lappend placed [list $time $pin]
  }
  set placed [lsort -real -index 0 $placed]
  lassign [lindex $placed 0] earliest earliest_pin
  lassign [lindex $placed end] latest latest_pin
  set insertion [tcl::mathfunc::max {*}[lsearch -all -inline -index 0 -subindices $entries *]]
  set skew [expr {$latest - $earliest}]

  # each partition copy against the top's own registers, which the skew limit
  # bounds too, so that a partition clocked apart is named
  if {$skew_limit ne ""} {
    set groups {}
    foreach entry $entries {
      dict lappend groups [lindex $entry 1] [lindex $entry 0]
    }
    if {[dict exists $groups registers]} {
      set top_times [dict get $groups registers]
      set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
      foreach partition [lsort [dict keys $groups u_port*]] {
        set times [dict get $groups $partition]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        result [expr {abs($mean - $top_mean) <= $skew_limit}] balance:$prefix/$clock/$partition \
          "mean arrival [ps $mean] ps against [ps $top_mean] ps at the top's registers, limit $skew_limit ps apart"
      }
    }
  }

  # shift lag of the partitions, judged by the skew schedule
  if {$mode eq "shift" && $design eq "pob_top"} {
    set partition_times [lmap entry $entries {
      if {![string match u_port* [lindex $entry 1]]} continue
      lindex $entry 0
    }]
    if {[llength $partition_times] && [llength $own_times]} {
      set partition_mean [expr {[tcl::mathop::+ {*}$partition_times] / [llength $partition_times]}]
      set lag [expr {$partition_mean - $reference}]
      set detail "partitions' mean [ps $partition_mean] ps over [llength $partition_times] registers,\
        top's own registers [ps $reference] ps"
      puts "INFO lag:$prefix/$clock: [ps $lag] ps, $detail"
      puts $figures [join [list reference $clock [ps $reference] "" info "mean of the top's own registers"] \t]
      puts $figures [join [list partitions $clock [ps $partition_mean] "" info "mean of the partitions' registers"] \t]
      puts $figures [join [list lag $clock [ps $lag] "" info $detail] \t]
    } else {
      result 0 lag:$prefix/$clock "no partition or top register clocked"
    }
  }

  set detail "[ps $insertion] ps at the latest of [llength $entries] sinks"
  if {$insertion_limit eq ""} {
    puts "INFO insertion:$prefix/$clock: $detail"
    set verdict info
  } else {
    set ok [expr {$insertion <= $insertion_limit}]
    result $ok insertion:$prefix/$clock "$detail, limit $insertion_limit ps"
    set verdict [expr {$ok ? "pass" : "FAIL"}]
  }
  puts $figures [join [list insertion $clock [ps $insertion] $insertion_limit $verdict $detail] \t]
  set detail "[ps $skew] ps from $earliest_pin ([ps $earliest] ps) to $latest_pin ([ps $latest] ps)"
  if {$skew_limit eq ""} {
    puts "INFO skew:$prefix/$clock: $detail"
    set verdict info
  } else {
    set ok [expr {$skew <= $skew_limit}]
    result $ok skew:$prefix/$clock "$detail, limit $skew_limit ps"
    set verdict [expr {$ok ? "pass" : "FAIL"}]
  }
  puts $figures [join [list skew $clock [ps $skew] $skew_limit $verdict $detail] \t]
}
foreach instance [dict keys $schedule] {
  if {![dict exists $scheduled_found $instance]} {
    result 0 offset:$prefix/$instance "listed in the schedule, but no clock pin of that name is clocked"
    puts $offset_figures [join [list $instance - [ps [dict get $schedule $instance]] - - - $offset_tolerance $offset_limit FAIL] \t]
  }
}
close $figures
close $offset_figures

# clock slew at every pin of the clock network
# a mode whose constraints set no clock slew limit takes the functional one
if {![dict size $slew_limits]} {
  source flow/sdc_text.tcl
  foreach line [split [sdc_text $::env(FUNC_SDC)] \n] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
      set limit [lindex [lsearch -all -inline -not -glob [lrange [regexp -all -inline {\S+} $line] 1 end] -*] 0]
      foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![dict exists $slew_limits $name] || $limit < [dict get $slew_limits $name]} {
          dict set slew_limits $name $limit
        }
      }
    }
  }
  if {[dict size $slew_limits]} {
    puts "INFO slew:$prefix: the $mode constraints set no clock slew limit, so the functional limit is applied"
  }
}
if {![dict size $slew_limits]} {
  result 0 slew:$prefix "no clock slew limit in SDC ([lsort -unique [list $sdc $::env(FUNC_SDC)]])"
} else {
  set starts {}
  foreach clock [all_clocks] {
    lappend starts {*}[get_property $clock sources]
  }
  foreach partition $partitions {
    foreach pin [get_pins -of_objects $partition -filter "direction == input"] {
      if {[llength [get_property $pin clocks]]} {
        lappend starts $pin
      }
    }
  }
  set slews {}
  foreach pin [get_fanout -from $starts] {
    if {[get_property $pin is_port] || [get_property $pin is_hierarchical]} {
      continue
    }
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
      dict lappend slews [get_name $clock] [list $slew [get_full_name $pin]]
    }
  }
  dict for {clock entries} $slews {
    if {![dict exists $slew_limits $clock]} {
      puts "INFO slew:$prefix/$clock: no clock slew limit in SDC for this clock"
      continue
    }
    set limit [dict get $slew_limits $clock]
    set over 0
    foreach entry $entries {
      if {[lindex $entry 0] > $limit} {
        incr over
      }
    }
    lassign [lindex [lsort -real -decreasing -index 0 $entries] 0] worst worst_pin
    result [expr {$over == 0}] slew:$prefix/$clock \
      "[ps $worst] ps at $worst_pin, $over of [llength $entries] clock pins over the limit of $limit ps"
  }
}

puts "clock tree $prefix: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
