source flow/load.tcl
source flow/constraints.tcl

# inputs that reach gates, not only registers, get a buffer at the pin
set block [ord::get_db_block]
foreach port $buffered_inputs {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $input_buffer -location [list $x $y] \
    -buffer_name input_buffer_$port -net_name ${port}_buffered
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
