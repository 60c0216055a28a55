source flow/load.tcl
source flow/constraints.tcl
source tools/router_hooks.tcl
set block [ord::get_db_block]

# clock wires go on M5, whose resistance is far below the platform's estimate
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# memories: clock pins off the tree while it is built, hung on it early after
set memory_clocks {}
if {[info exists memory_clock_offset]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $payload_cell $header_cell]} {
      set pin [$inst findITerm $memory_clock_pin]
      lappend memory_clocks $inst [$pin getNet]
      $pin disconnect
    }
  }
}

# partitions: clock pins off the tree while it is built, joined to the
# trunks after it; the scan clock's placement buffers go first
if {[info exists trunk_buffer]} {
  source flow/trunk.tcl
  collapse_buffers $scan_trunk_port
  set core_pins [partition_clock_pins $core_trunk_pin]
  set scan_pins [partition_clock_pins $scan_trunk_pin]
  foreach {name iterm} [concat $core_pins $scan_pins] {
    $iterm disconnect
  }
  set clock_mux {}
  foreach iterm [[[$block findBTerm $core_trunk_port] getNet] getITerms] {
    lappend clock_mux [$iterm getInst]
  }
  set clock_mux [lsort -unique $clock_mux]
  if {[llength $clock_mux] != 1} {
    error "cts: $core_trunk_port should reach one clock mux once the partitions are off, not [llength $clock_mux] cells"
  }
}

# clock gates take the clock buffers' threshold flavour, so that gated and
# free branches of a tree scale alike from corner to corner
if {[info exists clock_gate_flavour]} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(ICGx[0-9a-zA-Z]+_ASAP7_75t)_[A-Z]+$} $name -> base] && $name ne "${base}_$clock_gate_flavour"} {
      $inst swapMaster [[ord::get_db] findMaster ${base}_$clock_gate_flavour]
      incr swapped
    }
  }
  puts "clock gates: $swapped moved to flavour $clock_gate_flavour"
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size

# a clock gate stands beside the root buffer of its own tree, which its
# single-finger output drives; a leaf of the tree above drives the longer
# wire to the gate (u_link_tx.u_hdr_gate, 36 um from its root, gave 78 ps of
# slew there)
set moved 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [expr {[info exists gates_beside_roots] && $gates_beside_roots ? [$block getInsts] : {}}] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [[[lindex $loads 0] getInst] getLocation] bx by
  if {abs($x - $bx) + abs($y - $by) > 10 * $dbu} {
    $inst setLocation $bx $by
    incr moved
  }
}
puts "cts: $moved clock gates moved beside the root of their own tree"

# a partition's clock root stands at its pin, where the top's tree arrives:
# built at the middle, the scan clock's root left 53 um of pin wire before
# the first buffer (60.2 ps of slew at SS through the top)
foreach port [expr {[info exists roots_at_pins] ? [get_ports $roots_at_pins] : {}}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$root getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$root getMaster] getHeight])}]
  $root setLocation $x $y
  puts "cts: [$root getName] moved to its pin [get_full_name $port]"
}

# a clock with a single far sink, such as a port clock that runs straight to
# its partition, gets no tree: its wire is cut by buffers in line. A buffer
# that the tree builder put between such a pin and its one sink goes first:
# placed clear of the partition, it drew the wire of port0_clk and port4_clk
# 170 um round the partition and back to a pin 2 um from their own.
foreach port [expr {[llength $clock_line_ports] ? [get_ports $clock_line_ports] : {}}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  while {[llength [$net getITerms]] == 1} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    set master [$buffer getMaster]
    if {![string match clkbuf_* [$buffer getName]] || [llength [$master getMTerms]] < 2} {
      break
    }
    set output [$buffer findITerm Y]
    set input [$buffer findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [[$output getNet] getITerms] eq ""} {
      break
    }
    set inner [$output getNet]
    set sinks [lsearch -all -inline -not [$inner getITerms] $output]
    if {[llength $sinks] != 1} {
      break
    }
    puts "clock line: [get_full_name $port] loses tree buffer [$buffer getName]"
    $input disconnect
    $output disconnect
    [lindex $sinks 0] disconnect
    [lindex $sinks 0] connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inner
  }
  set bterm_box [[$block findBTerm [get_full_name $port]] getBBox]
  set from [list [$bterm_box xCenter] [$bterm_box yCenter]]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set sink_box [[lindex $loads 0] getBBox]
  set to [list [$sink_box xCenter] [$sink_box yCenter]]
  set dbu [$block getDbUnitsPerMicron]
  set length [expr {(abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])) / double($dbu)}]
  set count [expr {int(ceil($length / $clock_max_wire)) - 1}]
  for {set k 1} {$k <= $count} {incr k} {
    set share [expr {double($k) / ($count + 1)}]
    set x [expr {([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])) / double($dbu)}]
    set y [expr {([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])) / double($dbu)}]
    set name [get_full_name $port]_line_$k
    set buffer [insert_buffer -net [$net getName] -buffer_cell $clock_line_buffer -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net]
    set net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
  }
  puts [format "clock line: %s, %.0f um, %d buffers" [get_full_name $port] $length $count]
}

# trunks: the core clock from its pin, the scan clock from its pin through
# the centre, where its own H-tree starts, on to the clock mux
if {[info exists trunk_buffer]} {
  collapse_buffers $scan_trunk_port
  set mux_location [[lindex $clock_mux 0] getLocation]
  set mux_point [list [micron [lindex $mux_location 0]] [micron [lindex $mux_location 1]]]
  set core_port [$block findBTerm $core_trunk_port]
  set scan_port [$block findBTerm $scan_trunk_port]
  set core_centre [pins_centre $core_trunk_pin]
  lassign [iterm_centre $core_port] x y
  set core_root [list $x [expr {min($y, $core_uy - $trunk_edge_inset)}]]
  set core_net [trunk_buffer core_trunk_root {*}$core_root [$core_port getNet]]
  set core_net [trunk_line core_trunk $core_root $core_centre $core_net]
  trunk_tree core_tree $core_centre $core_net $core_trunk_pin

  set scan_mux_pins [[$scan_port getNet] getITerms]
  set scan_centre [list [expr {[lindex $core_centre 0] + $trunk_scan_offset}] [lindex $core_centre 1]]
  lassign [iterm_centre $scan_port] x y
  set scan_root [list $x [expr {max($y, $core_ly + $trunk_edge_inset)}]]
  set scan_net [trunk_buffer scan_trunk_root {*}$scan_root [$scan_port getNet]]
  set scan_net [trunk_line scan_trunk $scan_root $scan_centre $scan_net]
  set scan_tree_root [trunk_buffer scan_tree_root {*}$scan_centre $scan_net]
  trunk_tree scan_tree $scan_centre $scan_tree_root $scan_trunk_pin
  set scan_mux_net [trunk_line scan_mux $scan_centre $mux_point $scan_net]
  set scan_branches {}
  foreach iterm $scan_mux_pins {
    set inst [$iterm getInst]
    if {$inst in $clock_mux} {
      $iterm disconnect
      $iterm connect $scan_mux_net
      continue
    }
    if {[llength [registers_behind $inst]] == 0} {
      puts "cts: [$inst getName] ([[$inst getMaster] getName]) stays on the scan clock's root net"
      continue
    }
    # other clock muxes (reg_clk's, beside its pin on the same edge) take the
    # scan clock from the root by a branch of their own, balanced below
    set key [$inst getName]
    if {![dict exists $scan_branches $key]} {
      lassign [$inst getLocation] x y
      dict set scan_branches $key [trunk_line scan_trunk_$key $scan_root [list [micron $x] [micron $y]] [$scan_port getNet]]
    }
    $iterm disconnect
    $iterm connect [dict get $scan_branches $key]
  }
  foreach mux $clock_mux {
    set mux_output [[$mux findITerm Y] getNet]
  }

  # trunk wires at double spacing, on the upper layers; at double width
  # sign-off's extraction put the trunk 27 ps later than the router's did
  create_ndr -name trunk_rule -spacing *2
  foreach net $trunk_nets {
    assign_ndr -ndr trunk_rule -net $net
  }
  route_nets_on_layers [trunk_net_names] $trunk_layers

  # a trunk buffer drawn inside a register region joins it: the legalizer
  # keeps every other cell out of a region, and at 888 ps it moved the core
  # tree's centre buffer 12 um below the register bus box, which put 198 um
  # of wire on the centre net and 62 ps of slew on the east branch
  if {[info exists register_regions]} {
    foreach {region_name pattern box} $register_regions {
      lassign $box x0 y0 x1 y1
      set region [$block findRegion $region_name]
      foreach net $trunk_nets {
        set inst [$block findInst [string range $net 0 end-4]]
        if {$inst eq "NULL"} {
          continue
        }
        lassign [$inst getLocation] x y
        if {[micron $x] >= $x0 && [micron $x] <= $x1 && [micron $y] >= $y0 && [micron $y] <= $y1} {
          $region addInst $inst
          puts "cts: [$inst getName] joins region $region_name"
        }
      }
    }
  }
}
detailed_placement

# constraints again behind the tree: port budgets count from the mean arrival
set ::clock_tree_built 1
foreach mode $modes {
  read_constraints [string map [list .func. .$mode.] $::env(SDC)] -mode $mode
}
set_mode [lindex $modes 0]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the top's registers come to the partitions' mean arrival in functional
# mode, and the partitions to the top's registers in shift mode
if {[info exists trunk_buffer]} {
  source $partition_build/${partition_cell}_${corner}_clocks.tcl
  # shift mode is balanced at the corner that the settings name; its setup
  # has nanoseconds to spare
  source $partition_build/${partition_cell}_${scan_balance_corner}_shift_clocks.tcl
  set func_scene func_$corner
  set shift_scene shift_$scan_balance_corner
  set top_gap "expr {\[partition_mean $core_trunk_pin $core_trunk_port $func_scene $partition_mean_arrival(core_clk)\] - \[mean_clock_arrival $core_trunk_port $func_scene\]}"
  balance_chain core_chain $mux_output $mux_point $top_gap
  set_mode shift
  set scan_lag [expr {[info exists scan_partition_lag] ? $scan_partition_lag : 0}]
  set scan_gap "expr {\[mean_clock_arrival $scan_trunk_port $shift_scene\] + $scan_lag - \[partition_mean $scan_trunk_pin $scan_trunk_port $shift_scene $partition_mean_arrival_shift(scan_clk)\]}"
  balance_chain scan_chain $scan_tree_root $scan_centre $scan_gap

  # registers behind another clock mux, at the core registers' mean in shift mode
  dict for {key branch} $scan_branches {
    set behind [registers_behind [$block findInst $key]]
    lassign [[$block findInst $key] getLocation] x y
    set mux_gap "expr {\[mean_clock_arrival $scan_trunk_port $shift_scene\] - \[register_mean {$behind} $scan_trunk_port $shift_scene\]}"
    balance_chain scan_chain_$key $branch [list [micron $x] [micron $y]] $mux_gap $scan_branch_buffer $scan_branch_limit
  }
  set_mode [lindex $modes 0]
  detailed_placement
  estimate_parasitics -placement
}

# each memory clock joins the tree early, as the skew schedule sets
if {[llength $memory_clocks]} {
  # behind a trunk the memories may also take a buffer of the chain in front
  # of the top's tree
  if {[info exists trunk_buffer]} {
    set mux_net [[[lindex $clock_mux 0] findITerm Y] getNet]
    set memory_clocks [concat {*}[lmap {inst net} $memory_clocks {list $inst $mux_net}]]
  }
  source flow/memory_clocks.tcl
}

# the link registers on an early branch of their own
if {[info exists link_register_groups]} {
  source flow/link_clocks.tcl
}

# constraints once more on the finished tree, whose mean has moved
if {[info exists trunk_buffer]} {
  foreach mode $modes {
    read_constraints [string map [list .func. .$mode.] $::env(SDC)] -mode $mode
  }
  set_mode [lindex $modes 0]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
uncredited_link_margin

# the skew schedule: each scheduled sink's offset before the mean register
# arrival, at the slow and the fast corner
if {[info exists scheduled_sinks]} {
  set schedule [open [file dirname $::env(OUTPUT_DB)]/clock_offsets.tsv w]
  puts $schedule "instance\toffset_ps\toffset_fast_ps\tnet\tserves"
  set means {}
  foreach scene [list [lindex $modes 0]_slow [lindex $modes 0]_fast] {
    dict set means $scene [mean_clock_arrival $memory_clock $scene]
  }
  foreach {pin net serves} $scheduled_sinks {
    set offsets [lmap scene [dict keys $means] {expr {[dict get $means $scene] - [pin_arrival $pin $memory_clock $scene]}}]
    puts $schedule [format "%s\t%.1f\t%.1f\t%s\t%s" [string map {\\ {}} [file dirname $pin]] {*}$offsets $net $serves]
  }
  close $schedule
}

# the platform bars the delay cells, which buy hold for less area than buffers
repair_setup_sparing $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
detailed_placement
check_placement -verbose

global_connect
write_db $::env(OUTPUT_DB)
