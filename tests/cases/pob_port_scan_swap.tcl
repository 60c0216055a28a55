# Swaps the scan inputs of the two flops in the middle of chain 1: the first
# then shifts its own output and drops out, so the chain is one flop short and
# its output has the other polarity.
lassign $argv netlist order output
set chain 1

set positions [dict create]
set file [open $order]
while {[gets $file line] >= 0} {
  lassign [split $line \t] number position instance
  if {$number eq $chain && [string is integer -strict $position]} {
    dict set positions $position [string map {\\ ""} $instance]
  }
}
close $file
set middle [expr {([dict size $positions] - 1) / 2}]
set first [dict get $positions $middle]
set second [dict get $positions [expr {$middle + 1}]]

set file [open $netlist]
set text [read $file]
close $file

# start and end of the net name in the instance's SI connection
proc scan_input {text instance} {
  set start [string first "\\$instance " $text]
  if {$start < 0} {
    set start [string first " $instance (" $text]
  }
  set end [string first ");" $text $start]
  set pin [string first ".SI(" $text $start]
  if {$start < 0 || $pin < 0 || $pin > $end} {
    puts "FAIL case: no SI connection of $instance"
    exit 1
  }
  set open [expr {$pin + 4}]
  set close [string first ")" $text $open]
  return [list $open [expr {$close - 1}]]
}

lassign [scan_input $text $first] first_start first_end
lassign [scan_input $text $second] second_start second_end
set first_net [string range $text $first_start $first_end]
set second_net [string range $text $second_start $second_end]
if {$first_start > $second_start} {
  set text [string replace $text $first_start $first_end $second_net]
  set text [string replace $text $second_start $second_end $first_net]
} else {
  set text [string replace $text $second_start $second_end $first_net]
  set text [string replace $text $first_start $first_end $second_net]
}

set file [open $output w]
puts -nonewline $file $text
close $file
puts "chain $chain: SI of $first ([string trim $first_net]) and $second ([string trim $second_net]) swapped"
