source flow/load.tcl
source flow/constraints.tcl

# inputs that reach gates, not only registers, and the link ports, whose
# registers stand beside the pins, get a buffer at the pin
set block [ord::get_db_block]
set buffered_ports {}
foreach pattern [concat $buffered_inputs [expr {[info exists buffered_outputs] ? $buffered_outputs : {}}]] {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $buffered_ports} {
      lappend buffered_ports [$bterm getName]
    }
  }
}
foreach port $buffered_ports {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
  set name [string map {[ _ ] {}} $port]
  set kind [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  set cell $input_buffer
  if {[info exists port_buffer_cells]} {
    dict for {pattern master} $port_buffer_cells {
      if {[string match $pattern $port]} {
        set cell $master
      }
    }
  }
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell -location [list $x $y] \
    -buffer_name ${kind}_buffer_$name -net_name ${name}_buffered
}

# inputs held constant in every mode get their placement repeaters no
# weaker than x4: repair passes these nets by, and an INVx1 of the scan_en
# tree left 381 ps of slew on its five loads against their 320 ps limit
if {[info exists constant_trees]} {
  set widened 0
  foreach port $constant_trees {
    source flow/trunk.tcl
    lassign [repeater_tree [[$block findBTerm $port] getNet]] repeaters sinks
    foreach inst $repeaters {
      set master [[$inst getMaster] getName]
      if {[regexp {^(INV|BUF)x([0-9]+)[a-z0-9]*_(ASAP7_75t_[A-Z]+)$} $master -> kind size suffix] && $size < 4} {
        $inst swapMaster [[ord::get_db] findMaster ${kind}x4_$suffix]
        incr widened
      }
    }
  }
  puts "constant trees: $widened repeaters widened to x4"
}

# inputs that fan out to the partition pins of the same name get one more
# buffer beside each partition pin, behind the tree that the placement's
# repair built: test_mode reached u_port4 at 271 ps of slew against that
# pin's 267.5 ps limit once routed
if {[info exists partition_pin_buffers]} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  foreach port $partition_pin_buffers {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $partition_cell || [set iterm [$inst findITerm $port]] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
      set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
      insert_buffer -load_pins [list [$inst getName]/$port] -buffer_cell $input_buffer \
        -location [list $x $y] -buffer_name ${port}_buffer_[$inst getName] -net_name ${port}_[$inst getName]
      puts "partition pin buffer: [$inst getName]/$port"
    }
  }
}

# delay cells in front of named partition pins, kept through repair: the
# top's reset registers, whose outputs toggle while the chains shift, reach
# the partitions' reset synchronizers with no hold check at either level,
# and flat removal there missed by 25 ps at FF in shift mode
if {[info exists partition_pin_delays]} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  dict for {port cells} $partition_pin_delays {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $partition_cell || [set iterm [$inst findITerm $port]] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
      set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
      set count 0
      foreach cell $cells {
        incr count
        set delay [insert_buffer -load_pins [list [$inst getName]/$port] -buffer_cell $cell -location [list $x $y] \
          -buffer_name ${port}_delay_${count}_[$inst getName] -net_name ${port}_delay_${count}_[$inst getName]]
        set_dont_touch $delay
      }
      puts "partition pin delay: [$inst getName]/$port, [llength $cells] cells"
    }
  }
}

# each clock mux beside its functional clock pin, so that the tree starts
# at the pin: the mux is the one gate on the pin's net
foreach port $clock_mux_ports {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    puts "clock mux [$inst getName] moved to the pin of $port"
  }
}

detailed_placement

# setup repair against ideal clocks, then legal again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# buffers from the placement repair join the supplies here
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog [file rootname $::env(OUTPUT_DB)].v
