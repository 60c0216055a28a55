source flow/load.tcl

# the session of the final timing report, on the parasitics named by SPEF
set spef $::env(SPEF)
if {![file exists $spef]} {
  error "extraction split: no parasitics $spef"
}
read_spef $spef

# sign-off's reference registers in place of the ones that the constraints
# choose, by their pin names in sign-off's table
if {[info exists ::env(REFERENCE_TABLE)]} {
  set table [open $::env(REFERENCE_TABLE)]
  foreach line [split [read $table] \n] {
    lassign [split $line \t] kind clock pin
    if {$kind eq "reference"} {
      set signoff_reference($clock) $pin
    }
  }
  close $table
  if {![array size signoff_reference]} {
    error "extraction split: no reference register in $::env(REFERENCE_TABLE)"
  }
  foreach command {set_input_delay set_output_delay} {
    rename $command layout_$command
    proc $command {args} [format {
      set at [lsearch -exact $args -reference_pin]
      set clock [lindex $args [lsearch -exact $args -clock]+1]
      if {$at >= 0 && [info exists ::signoff_reference($clock)]} {
        set pin [get_pins [string map {[ \\[ ] \\]} $::signoff_reference($clock)]]
        if {$pin eq ""} {
          error "extraction split: no pin $::signoff_reference($clock)"
        }
        lset args $at+1 $pin
      }
      layout_%s {*}$args
    } $command]
  }
}

source flow/constraints.tcl
read_spef $spef

# the link budgets as the constraints give them, without the layout's own
# margins, so that the timer alone differs from sign-off's
if {[info exists ::env(BUDGETS)] && $::env(BUDGETS) eq "constraints" && [info exists link_side]} {
  set_input_delay {*}$link_side -max $link_budget [get_ports link_rx_*]
  set_output_delay {*}$link_side -max $link_budget [get_ports link_tx_*]
}

set out [open $::env(TABLE) w]
proc emit {args} {
  puts $::out [join $args \t]
}
proc bare {object} {
  string map {\\ {}} [get_full_name $object]
}

proc worst_path {paths} {
  set worst {}
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}
# slack in ns, as sign-off writes it
proc emit_path {kind side path} {
  if {$path eq ""} {
    emit $kind $side - - -
    return
  }
  set slack [get_property $path slack]
  emit $kind $side [format %.6f [expr {$slack / 1000.0}]] [bare [get_property $path endpoint]] [bare [get_property $path startpoint]]
}

# worst slack, and every end within 100 ps of it
foreach side {max min} {
  emit_path worst $side [worst_path [find_timing_paths -path_delay $side -group_path_count 1]]
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100] {
    emit_path slack $side $path
  }
}

# link ports of the top
if {$design eq "pob_top"} {
  foreach side {max min} {
    emit_path link_rx $side [worst_path [find_timing_paths -from [get_ports link_rx_*] -path_delay $side -group_path_count 1]]
    emit_path link_tx $side [worst_path [find_timing_paths -to [get_ports link_tx_*] -path_delay $side -group_path_count 1]]
  }
}

# clock arrival midway between early and late at every register and macro
# clock pin, in ns from the rising edge
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    emit sink $clock [bare $pin] [format %.6f [expr {($early + $late) / 2000.0}]]
  }
}

# reference registers of the port budgets
foreach name {link_side register_side core_side port_side scan_side} {
  if {[info exists $name]} {
    set words [set $name]
    set at [lsearch -exact $words -reference_pin]
    set clock [lindex $words 1]
    if {[info exists signoff_reference($clock)]} {
      emit reference $clock $signoff_reference($clock)
    } elseif {$at >= 0} {
      emit reference $clock [bare [lindex $words $at+1]]
    }
  }
}

# registers behind each clock gate, through buffers, inverters and further gates
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} {
          continue
        }
        set sink [$iterm getInst]
        set master [[$sink getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[$sink findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          continue
        } elseif {[$mterm getName] eq "CLK" || [$mterm getSigType] eq "CLOCK"} {
          emit gated [string map {\\ {}} [$inst getName]] [string map {\\ {}} [$sink getName]/[$mterm getName]]
        }
      }
    }
    set nets $next
  }
}

emit end
close $out
