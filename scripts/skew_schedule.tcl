source [file join [file dirname [info script]] schedule_groups.tcl]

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
proc ps {value} {
  return [format %.1f $value]
}
proc span {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {[ps $low] eq [ps $high]} {
    return [ps $low]
  }
  return "[ps $low] to [ps $high]"
}

# rows of a tab-separated file with a header line, as dicts
proc read_rows {file} {
  set source [open $file]
  set lines [split [string trimright [read $source] \n] \n]
  close $source
  set header [split [lindex $lines 0] \t]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    lappend rows $row
  }
  return $rows
}

# schedule groups in the order of the schedule
set schedule [read_schedule $::env(OFFSETS)]
set groups {}
dict for {instance entry} $schedule {
  dict lappend groups [schedule_group $instance] $instance
}
if {![dict size $groups]} {
  result 0 schedule "no offset in $::env(OFFSETS)"
}

# clock tree sessions: sink offsets and the insertion and skew of each clock
set corners {}
set offsets {}
set references {}
set figures {}
set lags {}
foreach session $::env(SESSIONS) {
  if {![regexp {(pob_[a-z]+(?:_g[0-9]+)?)_([a-z]+)_([a-z]+)$} $session -> level mode corner]} {
    result 0 session:$session "not a clock tree session of a level, mode and corner"
    continue
  }
  regsub {_g[0-9]+$} $level {} design
  set ok 1
  foreach part {figures offsets} {
    if {![file readable ${session}_$part.tsv]} {
      result 0 session:$level/$mode/$corner "no ${session}_$part.tsv, see $session.log"
      set ok 0
    }
  }
  if {!$ok} {
    continue
  }

  # shift mode gives the partitions' lag, and nothing else is judged there
  if {$mode eq "shift"} {
    if {$design eq "pob_top"} {
      set top_level $level
      foreach row [read_rows ${session}_figures.tsv] {
        if {[dict get $row kind] in {reference partitions lag}} {
          dict set lags $corner [dict get $row kind] [dict get $row value_ps]
        }
      }
      if {![dict exists $lags $corner lag]} {
        result 0 lag:$corner "no lag in ${session}_figures.tsv, see $session.log"
      }
    }
    continue
  }
  dict set figures $level $corner [lmap row [read_rows ${session}_figures.tsv] {
    if {[dict get $row result] eq "info"} continue
    set row
  }]
  if {$design eq "pob_top"} {
    lappend corners $corner
    foreach row [read_rows ${session}_offsets.tsv] {
      dict set offsets $corner [dict get $row instance] $row
      dict set references $corner [dict get $row reference_ps]
    }
  }
}
set corners [lmap corner {slow typical fast} {if {$corner ni $corners} continue; set corner}]
set corner_names {slow SS typical TT fast FF}

# each offset against its tolerance and the limit
set group_rows {}
dict for {group instances} $groups {
  foreach corner $corners {
    set measured {}
    set arrivals {}
    set scheduled {}
    set outside {}
    set furthest 0.0
    set tolerance ""
    set limit ""
    foreach instance $instances {
      if {![dict exists $offsets $corner $instance]} {
        lappend outside "$instance not measured"
        continue
      }
      set row [dict get $offsets $corner $instance]
      if {[dict get $row result] ne "pass"} {
        lappend outside "$instance [dict get $row measured_ps] ps against [dict get $row scheduled_ps] ps"
      }
      if {[string is double -strict [dict get $row measured_ps]]} {
        lappend measured [dict get $row measured_ps]
        lappend arrivals [dict get $row arrival_ps]
        set furthest [expr {max($furthest, abs([dict get $row measured_ps] - [dict get $row scheduled_ps]))}]
      }
      lappend scheduled [dict get $row scheduled_ps]
      set tolerance [dict get $row tolerance_ps]
      set limit [dict get $row limit_ps]
    }
    set name offset:$corner/$group
    if {[llength $outside]} {
      result 0 $name "[llength $outside] of [llength $instances] sinks more than $tolerance ps from the schedule,\
        late or beyond $limit ps: [join [lrange $outside 0 2] {, }]"
      dict set group_rows $group result FAIL
    } else {
      result 1 $name "[span $measured] ps early, at most [ps $furthest] ps from the schedule"
    }
    if {[llength $measured]} {
      dict set group_rows $group measured $corner [span $measured]
      dict set group_rows $group arrival $corner [span $arrivals]
    }
    dict set group_rows $group tolerance $tolerance
    if {![dict exists $group_rows $group furthest] || $furthest > [lindex [dict get $group_rows $group furthest] 0]} {
      dict set group_rows $group furthest [list $furthest $corner]
    }
  }
}

# insertion and skew of each clock, the port clocks of a level in one row
set clock_rows {}
dict for {level by_corner} $figures {
  foreach corner $corners {
    if {![dict exists $by_corner $corner]} {
      continue
    }
    foreach row [dict get $by_corner $corner] {
      set kind [dict get $row kind]
      set clock [dict get $row clock]
      set value [dict get $row value_ps]
      set limit [dict get $row limit_ps]
      result [expr {[dict get $row result] eq "pass"}] $kind:$level/$corner/$clock "$value ps, limit $limit ps"
      set family [regsub {^port[0-9]+_clk$} $clock port_clk]
      set key [list $level $family $corner]
      dict set clock_rows $key clocks $clock 1
      dict set clock_rows $key $kind:limit $limit
      if {![dict exists $clock_rows $key $kind] || $value > [dict get $clock_rows $key $kind]} {
        dict set clock_rows $key $kind $value
      }
      if {[dict get $row result] ne "pass"} {
        dict set clock_rows $key result FAIL
      }
    }
  }
}

# worst paths out of and into each group, with the share that the offsets at
# both ends give their slack
proc offset_at {corner pin} {
  set instance [regsub {/[^/]*$} $pin {}]
  if {[dict exists $::offsets $corner $instance]} {
    set measured [dict get $::offsets $corner $instance measured_ps]
    if {[string is double -strict $measured]} {
      return $measured
    }
  }
  return 0.0
}
set paths {}
set path_corners {}
foreach file $::env(PATHS) {
  if {![file readable $file]} {
    result 0 paths:$file "not written, see [file rootname $file].log"
    continue
  }
  set rows [read_rows $file]
  if {![regexp {^end of \S+/\S+/(\S+),} [dict get [lindex $rows end] group] -> corner]} {
    result 0 paths:$file "cut short, see [file rootname $file].log"
    continue
  }
  if {$corner ni $corners} {
    result 0 paths:$corner "no clock tree session at this corner to give the offsets"
    continue
  }
  lappend path_corners $corner
  set found {}
  foreach row [lrange $rows 0 end-1] {
    dict with row {
      dict set found $group 1
      if {$slack_ps eq "-"} {
        dict set paths $group $side $check $corner {}
        continue
      }
      set share [expr {[offset_at $corner $startpoint] - [offset_at $corner $endpoint]}]
      if {$check eq "hold"} {
        set share [expr {-$share}]
      }
      dict set paths $group $side $check $corner [list $slack_ps $share $startpoint $endpoint]
    }
  }
  set missing [lmap group [dict keys $groups] {if {[dict exists $found $group]} continue; set group}]
  result [expr {![llength $missing]}] paths:$corner \
    [expr {[llength $missing] ? "no paths for [join $missing {, }]" : "[dict size $found] groups"}]
}
set path_corners [lmap corner {slow fast} {if {$corner ni $path_corners} continue; set corner}]

# floors: the offset at which the worst hold path into the group would reach
# zero, or the group's fixed floor where that is higher. Hold is timed on the
# late capture clock, which moves 1.05 ps for each ps of offset under the
# derates.
set capture_derate 1.05
set floors {}
dict for {group instances} $groups {
  foreach corner $path_corners {
    set floor 0.0
    set basis "no hold path into the group"
    if {[dict exists $paths $group in hold $corner] && [llength [dict get $paths $group in hold $corner]]} {
      lassign [dict get $paths $group in hold $corner] slack share start end
      set floor [expr {max(0.0, [offset_at $corner $end] - $slack / $capture_derate)}]
      set basis "hold [ps $slack] ps at $end"
    }
    set fixed [fixed_floor $group $corner]
    if {$fixed ne "" && $fixed >= $floor} {
      set floor $fixed
      set basis "fixed for the group"
    }
    dict set floors $group $corner $floor

    set measured {}
    set short {}
    foreach instance $instances {
      set offset ""
      if {[dict exists $offsets $corner $instance]} {
        set offset [dict get $offsets $corner $instance measured_ps]
      }
      if {![string is double -strict $offset]} {
        lappend short "$instance not measured"
      } elseif {$offset < $floor} {
        lappend short "$instance [ps $offset] ps"
      } else {
        lappend measured $offset
      }
    }
    set name floor:$corner/$group
    if {[llength $short]} {
      result 0 $name "[llength $short] of [llength $instances] sinks short of the floor of [ps $floor] ps ($basis):\
        [join [lrange $short 0 2] {, }]"
      dict set group_rows $group result FAIL
    } else {
      result 1 $name "[span $measured] ps early, floor [ps $floor] ps ($basis)"
    }
  }
}

# the partitions' scan_clk lag in shift mode, scheduled by the flow at its
# balance corner and scaled to the others with the reference, as the flow
# scales the link offsets
set lag_rows {}
if {[dict size $lags]} {
  # a grade's settings read the common ones first, so their own lines come last
  set settings [file join [file dirname [info script]] .. flow $top_level.tcl]
  set lag_schedule ""
  set balance_corner ""
  if {[file readable $settings]} {
    set source [open $settings]
    set text [read $source]
    close $source
    if {[regexp -line {^source flow/(\S+)\.tcl$} $text -> common]} {
      set source [open [file join [file dirname $settings] $common.tcl]]
      set text "[read $source]\n$text"
      close $source
    }
    foreach {- value} [regexp -all -line -inline {^\s*set scan_partition_lag\s+([-0-9.]+)\s*$} $text] {
      set lag_schedule $value
    }
    foreach {- value} [regexp -all -line -inline {^\s*set scan_balance_corner\s+(\S+)\s*$} $text] {
      set balance_corner $value
    }
  }
  if {$lag_schedule eq "" || $balance_corner eq ""} {
    result 0 lag:schedule "no scan_partition_lag or scan_balance_corner in $settings"
  } elseif {![dict exists $lags $balance_corner reference]} {
    result 0 lag:schedule "no shift session at the balance corner ($balance_corner) to scale the schedule from"
  } else {
    set balance_reference [dict get $lags $balance_corner reference]
    foreach corner {slow typical fast} {
      if {![dict exists $lags $corner lag]} {
        continue
      }
      set lag [dict get $lags $corner lag]
      set scheduled [expr {$lag_schedule * [dict get $lags $corner reference] / $balance_reference}]
      set tolerance [dict get $shift_lag_tolerance $corner]
      set ok [expr {abs($lag - $scheduled) <= $tolerance}]
      result $ok lag:$corner/scan_clk "partitions' mean [ps $lag] ps after the top's own registers,\
        [ps $scheduled] ps in the schedule, tolerance $tolerance ps"
      dict set lag_rows $corner [list [dict get $lags $corner reference] [dict get $lags $corner partitions] $lag \
        [ps $scheduled] $tolerance [expr {$ok ? "pass" : "FAIL"}]]
    }
  }
}

# the measured tables
proc literal {name} {
  return "``$name``"
}
proc table {out title widths header rows} {
  puts $out ".. list-table:: $title"
  puts $out "   :header-rows: 1"
  puts $out "   :widths: $widths"
  puts $out ""
  foreach row [concat [list $header] $rows] {
    set mark "*"
    foreach cell $row {
      puts $out "   $mark - $cell"
      set mark " "
    }
  }
  puts $out ""
}
proc at_corners {corners} {
  lmap corner $corners {
    dict get $::corner_names $corner
  }
}

set out [open $::env(OUTPUT) w]
puts $out ".. Generated by make skew-schedule (scripts/skew_schedule.tcl) on the routed"
puts $out "   layout of $::env(SOURCE)."
puts $out "   Edit the generator, not this file."
puts $out ""
puts $out "Measured on the routed layout of $::env(SOURCE), in functional mode[expr {[dict size $lag_rows]
  ? ", and for the partitions' lag in shift mode" : ""}]."
puts $out ""

set rows {}
dict for {group instances} $groups {
  if {![dict exists $group_rows $group]} {
    continue
  }
  set row [list [literal $group] [llength $instances]]
  lappend row [span [lmap instance $instances {lindex [dict get $schedule $instance] 0}]] \
    [span [lmap instance $instances {lindex [dict get $schedule $instance] 1}]] [dict get $group_rows $group tolerance]
  foreach corner $corners {
    lappend row [expr {[dict exists $group_rows $group measured $corner]
      ? [dict get $group_rows $group measured $corner] : "not measured"}]
  }
  foreach corner $path_corners {
    lappend row [expr {[dict exists $floors $group $corner] ? [ps [dict get $floors $group $corner]] : "not measured"}]
  }
  lassign [dict get $group_rows $group furthest] furthest corner
  lappend row "[ps $furthest] ([dict get $corner_names $corner])" \
    [expr {[dict exists $group_rows $group result] ? "FAIL" : "pass"}]
  lappend rows $row
}
table $out "Offsets before the reference, scheduled, measured and their floors (ps)" \
  "24 6 8 8 8 [lrepeat [llength $corners] 8] [lrepeat [llength $path_corners] 8] 11 7" \
  [list group sinks "scheduled at SS" "scheduled at FF" tolerance {*}[lmap name [at_corners $corners] {string cat "measured at " $name}] \
    {*}[lmap name [at_corners $path_corners] {string cat "floor at " $name}] "furthest from the schedule" result] $rows

set rows {}
if {[dict size $references]} {
  lappend rows [list "reference" "mean of the top's own registers" {*}[lmap corner $corners {dict get $references $corner}]]
}
dict for {group instances} $groups {
  if {![dict exists $group_rows $group arrival]} {
    continue
  }
  set nets [lsort -unique [lmap instance $instances {lindex [dict get $schedule $instance] 2}]]
  set row [list [literal $group] [join [lmap net $nets {literal $net}] ", "]]
  foreach corner $corners {
    lappend row [expr {[dict exists $group_rows $group arrival $corner]
      ? [dict get $group_rows $group arrival $corner] : "not measured"}]
  }
  lappend rows $row
}
table $out "Clock arrival from the core_clk pin (ps)" "26 30 [lrepeat [llength $corners] 10]" \
  [list group "tree net" {*}[lmap name [at_corners $corners] {string cat "at " $name}]] $rows

proc slack_cell {entry} {
  if {![llength $entry]} {
    return "no path"
  }
  lassign $entry slack share
  return "[ps $slack] ([format %+.1f $share])"
}
set rows {}
set checks [concat {*}[lmap check {setup hold} {lmap corner $path_corners {list $check $corner}}]]
dict for {group instances} $groups {
  foreach {side check corner} {out setup slow in hold fast} {
    if {![dict exists $paths $group $side]} {
      continue
    }
    set named {}
    if {[dict exists $paths $group $side $check $corner]} {
      set named [dict get $paths $group $side $check $corner]
    }
    lassign $named slack share start end
    set row [list [literal $group] [dict get {out "launched by the group" in "captured by the group"} $side] \
      [expr {$start eq "" ? "no path" : [literal $start]}] [expr {$end eq "" ? "no path" : [literal $end]}]]
    foreach pair $checks {
      lassign $pair check corner
      set entry {}
      if {[dict exists $paths $group $side $check $corner]} {
        set entry [dict get $paths $group $side $check $corner]
      }
      lappend row [slack_cell $entry]
    }
    lappend rows $row
  }
}
table $out "Worst paths of each group, slack with the offsets' share in parentheses (ps)" "18 10 22 22 [lrepeat [llength $checks] 7]" \
  [list group paths "start point" "end point" \
    {*}[lmap pair $checks {string cat [lindex $pair 0] " at " [dict get $corner_names [lindex $pair 1]]}]] $rows

set rows {}
foreach level [lsort -decreasing [dict keys $figures]] {
  regsub {_g[0-9]+$} $level {} design
  foreach family {core_clk port_clk} {
    foreach corner $corners {
      set key [list $level $family $corner]
      if {![dict exists $clock_rows $key]} {
        continue
      }
      set clocks [lsort -dictionary [dict keys [dict get $clock_rows $key clocks]]]
      set clock_name [expr {[llength $clocks] > 1 ? "[lindex $clocks 0] to [lindex $clocks end]" : [lindex $clocks 0]}]
      set row [list [dict get {pob_top "through the hierarchy" pob_port "partition alone"} $design] [literal $clock_name] \
        [dict get $corner_names $corner]]
      foreach kind {insertion skew} {
        if {[dict exists $clock_rows $key $kind]} {
          lappend row [ps [dict get $clock_rows $key $kind]] [dict get $clock_rows $key $kind:limit]
        } else {
          lappend row "not measured" ""
        }
      }
      lappend row [expr {[dict exists $clock_rows $key result] ? "FAIL" : "pass"}]
      lappend rows $row
    }
  }
}
table $out "Insertion and skew outside the offsets (ps)" "20 24 8 10 8 10 8 8" \
  [list level clock corner insertion limit skew limit result] $rows

if {[dict size $lag_rows]} {
  set rows [lmap corner [dict keys $lag_rows] {
    list [dict get $corner_names $corner] {*}[dict get $lag_rows $corner]
  }]
  table $out "Mean scan_clk arrival of the partitions' registers after the top's own registers, in shift mode (ps)" \
    "10 16 16 10 12 12 8" [list corner "top's own registers" "partitions' registers" lag scheduled tolerance result] $rows
}
close $out

puts "skew schedule: $passed passed, $failed failed"
if {$failed || !$passed} {
  exit 1
}
