set usage "usage: tclsh scripts/scan_chains.tcl OUTPUT LEVEL_CHAINS \[PARTITION_CHAINS\]"
if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr $usage
  exit 2
}
lassign $argv output level_file partition_file

proc fail {message} {
  puts "FAIL chains: $message"
  exit 1
}

# one dict a chain, keyed by its scan_in bit
proc read_chains {path owner} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set file [open $path]
  gets $file header
  if {[lrange [split $header \t] 0 5] ne {chain scan_in scan_out length lockups invert}} {
    fail "$path: unexpected header: $header"
  }
  set chains [dict create]
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] chain scan_in scan_out length lockups invert
    if {![regexp {^scan_in\[(\d+)\]$} $scan_in -> in_bit] || ![regexp {^scan_out\[(\d+)\]$} $scan_out -> out_bit]
        || ![string is integer -strict $length] || $length < 1 || $invert ni {0 1}} {
      fail "$path: bad line: $line"
    }
    if {[dict exists $chains $in_bit]} {
      fail "$path: scan_in\[$in_bit\] starts two chains"
    }
    dict set chains $in_bit [dict create out $out_bit length $length invert $invert owner $owner chain $chain]
  }
  close $file
  return $chains
}

# the top's own chains, then each partition's on the pins beside it
if {$partition_file eq ""} {
  set chains [read_chains $level_file pob_port]
  set expected 4
} else {
  set chains [read_chains $level_file pob_top]
  set partition [read_chains $partition_file pob_port]
  set expected 36
  for {set instance 0} {$instance < 8} {incr instance} {
    set base [expr {4 * $instance + 4}]
    dict for {in_bit record} $partition {
      set top_in [expr {$base + $in_bit}]
      set top_out [expr {$base + [dict get $record out]}]
      set length [dict get $record length]
      set invert [dict get $record invert]

      # a chain that the top lists too must have the partition's length
      if {[dict exists $chains $top_in]} {
        set listed [dict get $chains $top_in]
        if {[dict get $listed length] != $length || [dict get $listed out] != $top_out} {
          fail "top chain on scan_in\[$top_in\] does not match chain [dict get $record chain] of pob_port"
        }
        set invert [dict get $listed invert]
      }
      dict set chains $top_in [dict create out $top_out length $length invert $invert \
        owner u_port$instance chain [dict get $record chain]]
    }
  }
}

# every scan pin in one chain exactly
if {[dict size $chains] != $expected} {
  fail "[dict size $chains] chains, expected $expected"
}
set outputs {}
for {set bit 0} {$bit < $expected} {incr bit} {
  if {![dict exists $chains $bit]} {
    fail "no chain starts at scan_in\[$bit\]"
  }
  lappend outputs [dict get $chains $bit out]
}
if {[lsort -integer -unique $outputs] ne [lsort -integer $outputs] || [lindex [lsort -integer $outputs] end] >= $expected} {
  fail "scan_out bits are not one for each chain: $outputs"
}

set file [open $output w]
for {set bit 0} {$bit < $expected} {incr bit} {
  set record [dict get $chains $bit]
  puts $file [join [list $bit [dict get $record out] [dict get $record length] [dict get $record invert] \
    [dict get $record owner] [dict get $record chain]] " "]
}
close $file
