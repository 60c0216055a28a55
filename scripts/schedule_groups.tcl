# skew schedule by group: a memory alone, link registers by lane, with the
# bit index, the valid suffix and the synthesis suffix taken off
proc schedule_group {instance} {
  regsub {\$.*$} $instance {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {_valid$} $name {} name
  return $name
}

# instance -> {slow fast net serves}; a line with one offset holds at every corner
proc read_schedule {file} {
  set schedule {}
  set source [open $file]
  foreach line [split [read $source] \n] {
    set fields [split $line \t]
    lassign $fields instance offset offset_fast net serves
    if {![string is double -strict $offset]} {
      continue
    }
    if {![string is double -strict $offset_fast]} {
      set offset_fast $offset
    }
    dict set schedule $instance [list $offset $offset_fast $net $serves]
  }
  close $source
  return $schedule
}

# floors in ps early by group and corner, where the path table alone does not
# hold them. The link receive inputs need their registers 42.4 ps early at FF
# (u_link_rx.credit[2], 12.5 ps of flat hold at 54.3 ps early on run
# signoff-01e1415), and the path table names only the worst register of
# each lane.
set fixed_floors {
  u_link_rx.* {fast 43}
}
proc fixed_floor {group corner} {
  foreach {pattern floors} $::fixed_floors {
    if {[string match $pattern $group] && [dict exists $floors $corner]} {
      return [dict get $floors $corner]
    }
  }
  return ""
}

# the partitions' scan_clk lag may stray this far from its schedule in shift
# mode. A later lag takes flat shift hold from the scan and device inputs and
# an earlier one from the device outputs, 1.05 and 0.95 ps for each ps under
# the derates. The figures are those hold slacks on run signoff-01e1415,
# referred to the schedule. TT has no flat session and takes the FF figure.
set shift_lag_tolerance {slow 65 typical 19 fast 19}
