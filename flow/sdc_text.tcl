# the text of a constraints file with the project's own constraints files
# that it sources put in line, as a speed grade's files read the common ones
proc sdc_text {path} {
  set source [open $path]
  set text [read $source]
  close $source
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
      lappend lines [sdc_text $included]
    } else {
      lappend lines $line
    }
  }
  return [join $lines \n]
}
