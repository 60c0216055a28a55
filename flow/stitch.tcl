source flow/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock root of a register: back through clock gates and buffers to the net
# that the level's clock mux or port drives
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getInst] getMaster]
    set cell [$master getName]
    if {[string match ICG* $cell]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  return NULL
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# scan flops by clock root; the two stages of a synchronizer stay together,
# first stage ahead, so that no chain ends on a first stage
set units {}
set first_stages {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match SDF* $cell]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $sync_second_stage $name]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set members [list $inst]
  if {[regexp $sync_first_stage $name]} {
    regexp -indices $sync_first_stage $name match digit
    set second_name [string replace $name {*}$digit 1]
    set second [$block findInst $second_name]
    if {$second eq "NULL"} {
      error "stitch: no second stage $second_name for $name"
    }
    lappend members $second
    lappend first_stages $name
  }
  dict lappend units $root [list {*}[location $inst] $members]
}
puts "stitch: [llength $first_stages] synchronizer pairs kept together"

# serpentine order in bands of rows, domain by domain
set band [expr {$scan_band_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set order {}
set domains {}
foreach root [lsort [dict keys $units]] {
  set banded {}
  foreach unit [dict get $units $root] {
    lassign $unit x y members
    set row_band [expr {$y / $band}]
    set key [expr {$row_band % 2 ? -$x : $x}]
    lappend banded [list $row_band $key $members]
  }
  set banded [lsort -integer -index 1 $banded]
  set banded [lsort -integer -index 0 $banded]
  set count 0
  foreach unit $banded {
    foreach inst [lindex $unit 2] {
      lappend order [list $root $inst]
      incr count
    }
  }
  lappend domains $root $count
  puts "stitch: clock root $root, $count scan flops"
}

# equal lengths, cut only between synchronizer pairs
set total [llength $order]
set length [expr {int(ceil(double($total) / $scan_chain_count))}]
set chains {}
set chain {}
foreach item $order {
  set inst [lindex $item 1]
  if {[llength $chain] >= $length && [llength $chains] < $scan_chain_count - 1
      && ![regexp $sync_first_stage [[lindex $chain end 1] getName]]} {
    lappend chains $chain
    set chain {}
  }
  lappend chain $item
}
lappend chains $chain

# ports and cells that the chains add
set lockup [$db findMaster $lockup_master]
set port_buffer [$db findMaster $scan_port_buffer]
proc add_cell {master name near} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  if {[catch {$near getLocation} place]} {
    set box [$near getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  } else {
    lassign $place x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set table [open [file dirname $::env(OUTPUT_DB)]/scan_chains.tsv w]
set listing [open [file dirname $::env(OUTPUT_DB)]/scan_chains.order w]
puts $table "chain\tscan_in\tscan_out\tlength\tlockups\tinvert"
set lockups 0
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  set first [lindex $chain 0 1]

  # scan_in through a buffer to the first shift input
  set input_net [port_net "scan_in\[$k\]"]
  set buffer [add_cell $port_buffer scan_in_buffer_$k [$block findBTerm "scan_in\[$k\]"]]
  [$buffer findITerm A] connect $input_net
  set shift_net [odb::dbNet_create $block scan_in_buffered_$k]
  [$buffer findITerm Y] connect $shift_net

  set previous_root [lindex $chain 0 0]
  set previous_inst {}
  set chain_lockups 0
  set position 0
  foreach item $chain {
    lassign $item root inst

    # lockup latch where the chain moves to another clock tree: it holds the
    # last bit of the old tree through the high phase of its clock
    if {$root ne $previous_root} {
      set latch [add_cell $lockup scan_lockup_${k}_$chain_lockups $inst]
      [$latch findITerm D] connect $shift_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set shift_net [odb::dbNet_create $block scan_lockup_net_${k}_$chain_lockups]
      [$latch findITerm Q] connect $shift_net
      incr chain_lockups
      puts "stitch: chain $k lockup latch from $previous_root to $root"
    }
    set shift_input [$inst findITerm SI]
    $shift_input disconnect
    $shift_input connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
    set previous_root $root
    set previous_inst $inst
    puts $listing "$k\t$position\t[$inst getName]"
    incr position
  }

  # scan_out through a buffer; the port leaves the constant net that
  # synthesis tied it to
  set bterm [$block findBTerm "scan_out\[$k\]"]
  if {$bterm eq "NULL"} {
    error "stitch: no port scan_out\[$k\]"
  }
  set constant_net [$bterm getNet]
  $bterm disconnect
  if {$constant_net ne "NULL"} {
    $constant_net rename scan_out_constant_$k
  }
  set output_net [odb::dbNet_create $block "scan_out\[$k\]"]
  $bterm connect $output_net
  set buffer [add_cell $port_buffer scan_out_buffer_$k $bterm]
  [$buffer findITerm A] connect $shift_net
  [$buffer findITerm Y] connect $output_net

  set flops [llength $chain]
  puts $table "$k\tscan_in\[$k\]\tscan_out\[$k\]\t$flops\t$chain_lockups\t[expr {$flops % 2}]"
  puts "stitch: chain $k, $flops scan flops, $chain_lockups lockup latches"
  incr lockups $chain_lockups
}
close $table
close $listing

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {!$used} {
    puts "stitch: removed unused [$inst getName]"
    odb::dbInst_destroy $inst
  }
}

# nets left without a load
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1 && ![$net isSpecial]} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}

global_connect
puts "stitch: $total scan flops in [llength $chains] chains, $lockups lockup latches"
write_db $::env(OUTPUT_DB)
