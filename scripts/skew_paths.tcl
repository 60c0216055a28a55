source scripts/timing_session.tcl
source scripts/schedule_groups.tcl

# scheduled cells by group
set groups {}
set schedule [read_schedule $::env(OFFSETS)]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[dict exists $schedule $name]} {
    dict lappend groups [schedule_group $name] $cell
  }
}

# worst path out of each group (launched at its clock pins) and into it
# (captured at its data pins), setup and hold. Paths whose other end hangs on
# the same scheduled net are left out, because the offset does not move them:
# the receive registers' scan chains would otherwise name the worst hold.
proc other_end {path side nets} {
  set pin [get_full_name [get_property $path [dict get {out endpoint in startpoint} $side]]]
  set instance [regsub {/[^/]*$} $pin {}]
  return [expr {![dict exists $::schedule $instance] || [lindex [dict get $::schedule $instance] 2] ni $nets}]
}
set table [open $::env(PATHS) w]
puts $table [join {group side check slack_ps startpoint endpoint} \t]
foreach group [lsort [dict keys $groups]] {
  set cells [dict get $groups $group]
  set nets [lsort -unique [lmap cell $cells {lindex [dict get $schedule [get_full_name $cell]] 2}]]
  foreach {side direction} {out -from in -to} {
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths $direction $cells -path_delay $delay -group_path_count 1000000 \
          -endpoint_path_count 8 -sort_by_slack] {
        if {[other_end $path $side $nets] && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        puts $table [join [list $group $side $check - - -] \t]
        continue
      }
      puts $table [join [list $group $side $check [format %.1f [get_property $worst slack]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] \t]
    }
  }
}
puts $table "end of $level/$mode/$corner, [dict size $groups] groups"
close $table
puts "skew paths $level/$mode/$corner: [dict size $groups] groups"
