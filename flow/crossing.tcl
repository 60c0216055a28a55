source flow/load.tcl
source flow/constraints.tcl
source flow/top_plan.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set report $::env(OUTPUT_REPORT)
set guides [file rootname $report].guide
global_route -allow_congestion -congestion_report_file [file rootname $report].congestion
write_guides $guides


# columns and the partition bands that face them
set columns {}
foreach pattern [list $transmit_pattern $receive_pattern] side {west east} {
  set x0 1e9
  set x1 -1e9
  dict for {name place} $plan {
    if {[string match $pattern $name] && $name ni [concat $west_partitions $east_partitions]} {
      set x0 [expr {min($x0, [lindex $place 0])}]
      set x1 [expr {max($x1, [lindex $place 0] + $memory_width)}]
    }
  }
  dict set columns $side [list [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}]]
}

# nets whose guides pass the middle line of a column on a horizontal layer,
# counted once a net and layer, by the partition band that they cross in
set crossings [dict create]
set source [open $guides]
while {[gets $source line] >= 0} {
  if {[llength $line] == 1} {
    set net $line
    set seen {}
    continue
  }
  if {[llength $line] != 5 || [lindex $line 4] ni {M2 M4 M6}} {
    continue
  }
  lassign $line gx0 gy0 gx1 gy1 layer
  foreach side {west east} names [list $west_partitions $east_partitions] {
    lassign [dict get $columns $side] cx0 cx1
    set middle [expr {($cx0 + $cx1) / 2}]
    if {$gx0 > $middle || $gx1 < $middle} {
      continue
    }
    foreach name $names {
      lassign [dict get $plan $name] px py
      set by0 [expr {round($py * $dbu)}]
      set by1 [expr {round(($py + $partition_height) * $dbu)}]
      if {$gy0 < $by1 && $gy1 > $by0 && "$name $layer" ni $seen} {
        lappend seen "$name $layer"
        dict incr crossings "$name $layer"
      }
    }
  }
}
close $source

set out [open $report w]
set m6_pitch [expr {[[[[ord::get_db] getTech] findLayer M6] getPitch] / double($dbu)}]
set m6_tracks [expr {int($partition_height / $m6_pitch)}]
puts $out [format "%-10s %8s %8s %8s %10s %8s" partition M6 M4 M2 M6_tracks M6_share]
foreach name [concat $west_partitions $east_partitions] {
  set counts {}
  foreach layer {M6 M4 M2} {
    lappend counts [expr {[dict exists $crossings "$name $layer"] ? [dict get $crossings "$name $layer"] : 0}]
  }
  puts $out [format "%-10s %8d %8d %8d %10d %7.1f%%" $name {*}$counts $m6_tracks [expr {100.0 * [lindex $counts 0] / $m6_tracks}]]
}
close $out
