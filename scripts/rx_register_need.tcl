source scripts/timing_session.tcl
source scripts/schedule_groups.tcl

set failed 0
proc fail {name detail} {
  puts "FAIL $name: $detail"
  incr ::failed
}
proc ps {value} {
  return [format %.1f $value]
}
set prefix $level/$mode/$corner
set pattern $::env(REGISTERS)
set inputs [get_ports $::env(INPUTS)]
if {![llength $inputs]} {
  fail need:$prefix "no input port matches $::env(INPUTS)"
}

# clock arrival at the receive registers and at the top's own registers,
# taken as the clock-tree check takes it: midway between early and late,
# less the edge, with the reference the mean over the top's own registers
# (scheduled ones included, memories and partitions left out)
set own_times {}
set untimed {}
set registers {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  foreach {edge edge_time} [list rise 0.0 fall [expr {$period / 2}]] {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set instance [get_property $pin instance]
      set instance_name [get_full_name $instance]
      set matched [string match $pattern $instance_name]
      set own [expr {![regexp {^u_port[0-9]+/} $instance_name] && ![get_property $instance is_memory]}]
      if {!$matched && !$own} {
        continue
      }
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        dict lappend untimed $name [get_full_name $pin]
        if {$matched} {
          dict set registers $instance_name [list $name "" $instance]
        }
        continue
      }
      set time [expr {($early + $late) / 2 - $edge_time}]
      if {$own} {
        dict lappend own_times $name $time
      }
      if {$matched} {
        dict set registers $instance_name [list $name $time $instance]
      }
    }
  }
}
if {![dict size $registers]} {
  fail need:$prefix "no clocked register matches $pattern"
}
set references {}
dict for {clock times} $own_times {
  dict set references $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# worst hold at each register's D pin from the link inputs
set cells [lmap {name entry} $registers {lindex $entry 2}]
set holds {}
if {[llength $cells] && [llength $inputs]} {
  foreach path [find_timing_paths -from $inputs -to $cells -path_delay min -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![regexp {^(.*)/D$} $endpoint -> instance_name]} {
      continue
    }
    set slack [get_property $path slack]
    if {![dict exists $holds $instance_name] || $slack < [lindex [dict get $holds $instance_name] 0]} {
      dict set holds $instance_name [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
}

# need: the offset at which that hold would reach zero, with the capture
# clock moving 1.05 ps a picosecond of offset under the derates
set capture_derate 1.05
set rows {}
set lanes {}
set counts {}
foreach instance_name [lsort -dictionary [dict keys $registers]] {
  lassign [dict get $registers $instance_name] clock time
  set lane [schedule_group $instance_name]
  if {[dict exists $untimed $clock]} {
    fail need:$prefix/$instance_name "[llength [dict get $untimed $clock]] sinks of $clock without a clock arrival,\
      such as [lindex [dict get $untimed $clock] 0], so no offset"
    continue
  }
  if {![dict exists $references $clock]} {
    fail need:$prefix/$instance_name "no register of the top on $clock to give the reference"
    continue
  }
  if {![dict exists $holds $instance_name]} {
    fail need:$prefix/$instance_name "no hold path to its D pin from $::env(INPUTS)"
    continue
  }
  lassign [dict get $holds $instance_name] slack start
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail need:$prefix/$instance_name "hold slack from $start not a number ($slack)"
    continue
  }
  set offset [expr {[dict get $references $clock] - $time}]
  set need [expr {$offset - $slack / $capture_derate}]
  lappend rows [list $instance_name $lane [ps $offset] [ps $slack] [ps $need] $start]
  if {![dict exists $lanes $lane] || $need > [lindex [dict get $lanes $lane] 0]} {
    dict set lanes $lane [list $need $instance_name $offset $slack $start]
  }
  dict incr counts $lane
}

set table [open $::env(TABLE) w]
puts $table [join {register lane offset_ps hold_slack_ps need_ps input} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table

# largest need of each lane and overall
set lane_table [open [file rootname $::env(TABLE)]_lanes.tsv w]
puts $lane_table [join {lane registers need_ps register offset_ps hold_slack_ps input fixed_floor_ps} \t]
set largest ""
foreach lane [lsort [dict keys $lanes]] {
  lassign [dict get $lanes $lane] need instance_name offset slack start
  set fixed [fixed_floor $lane $corner]
  puts $lane_table [join [list $lane [dict get $counts $lane] [ps $need] $instance_name [ps $offset] [ps $slack] $start \
    [expr {$fixed eq "" ? "-" : $fixed}]] \t]
  puts "INFO need:$prefix/$lane: [ps $need] ps at $instance_name ([ps $offset] ps early, hold [ps $slack] ps from $start),\
    [dict get $counts $lane] registers[expr {$fixed eq "" ? "" : ", fixed floor $fixed ps"}]"
  if {$largest eq "" || $need > [lindex $largest 0]} {
    set largest [list $need $instance_name $lane $offset $slack $start]
  }
}
if {$largest ne ""} {
  lassign $largest need instance_name lane offset slack start
  puts $lane_table [join [list all [llength $rows] [ps $need] $instance_name [ps $offset] [ps $slack] $start \
    [expr {[fixed_floor $lane $corner] eq "" ? "-" : [fixed_floor $lane $corner]}]] \t]
}
close $lane_table

if {$failed || $largest eq ""} {
  puts "FAIL need:$prefix: $failed failures, see above"
  exit 1
}
puts "PASS need:$prefix: [llength $rows] registers in [dict size $lanes] lanes, largest need [ps $need] ps at $instance_name\
  ([ps $offset] ps early, hold [ps $slack] ps)"
