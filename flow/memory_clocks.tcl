# late arrival of a rising clock edge at a pin, in ps, in the main scene
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene [lindex $::modes 0]_$::corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late]} {
    error "memory clocks: no arrival of $clock at $pin"
  }
  return $late
}

# each memory clock pin moves up the tree from its leaf buffer, so that it is
# clocked earlier by that many buffer stages
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $payload_cell $header_cell]} {
    continue
  }
  set pin [$inst findITerm $memory_clock_pin]
  set net [$pin getNet]
  for {set level 0} {$level < $memory_clock_levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $pin disconnect
  $pin connect $net
  lappend memories $inst $level
}
estimate_parasitics -placement

# the offsets as built, against the mean arrival at the registers
set mean [mean_clock_arrival $memory_clock [lindex $modes 0]_$corner]
set schedule [open [file dirname $::env(OUTPUT_DB)]/clock_offsets.tsv w]
puts $schedule "instance\toffset_ps\tlevels\tserves"
foreach {inst level} $memories {
  set arrival [clock_arrival [$inst getName]/$memory_clock_pin $memory_clock]
  set offset [expr {$mean - $arrival}]
  puts $schedule [format "%s\t%.1f\t%d\t%s" [$inst getName] $offset $level $memory_clock_serves]
  puts [format "memory clocks: %s %d levels up, %.1f ps before the mean register arrival of %.1f ps" \
    [$inst getName] $level $offset $mean]
}
close $schedule
