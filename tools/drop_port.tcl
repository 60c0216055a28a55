lassign $argv port source target

set channel [open $source]
set text [read $channel]
close $channel

# port list of the first module
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
regsub -all "\\m$port\\M\\s*,\\s*" $header "" header
regsub -all ",\\s*\\m$port\\M" $header "" header

# its declaration, which keeps the net for the cells that drive it
if {![regsub "output(\\s*\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $body "wire\\1 $port;" body]} {
  error "drop_port: $source declares no output $port"
}

set channel [open $target w]
puts -nonewline $channel $header$body
close $channel
