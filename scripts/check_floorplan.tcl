set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source $::env(SETTINGS)

# the specification's floorplan targets
set targets {
  pob_port {utilization 58.0 aspect 1.0 min_layer M2 max_layer M6 supply_layer M6}
  pob_top {utilization 52.0 aspect 1.5 min_layer M2 max_layer M7 supply_layer M7 channel 12.0 column_m6 0.20}
}
set target [dict get $targets $design]

# the figure is specified at floorplan with scan flops; after placement the
# repair buffers may add up to six points, and on the final layout, with its
# clock tree and hold buffers, the figure is reported but not judged
set stage floorplan
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
lassign [dict get {floorplan {0.5 0.5} placed {1.0 6.0} final {}} $stage] utilization_below utilization_above
set aspect_tolerance 0.1

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$design eq "pob_top"} {
  read_lef $platform/lef/$payload_cell.lef
  read_lef $platform/lef/$header_cell.lef
  read_lef $partition_build/$partition_cell.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0
proc result {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# settings
result [expr {abs($core_utilization - [dict get $target utilization]) < 0.01}] settings:utilization \
  "$core_utilization% set, [dict get $target utilization]% specified"
result [expr {abs($aspect_ratio - [dict get $target aspect]) < 0.01}] settings:aspect \
  "$aspect_ratio set, [dict get $target aspect] specified"
result [expr {$min_routing_layer eq [dict get $target min_layer] && $max_routing_layer eq [dict get $target max_layer]}] \
  settings:routing_layers "$min_routing_layer to $max_routing_layer set, [dict get $target min_layer] to [dict get $target max_layer] specified"
result [expr {$supply_pin_layer eq [dict get $target supply_layer]}] settings:supply_pins \
  "$supply_pin_layer set, [dict get $target supply_layer] specified"
if {$design eq "pob_top"} {
  result [expr {$partition_channel <= [dict get $target channel] && $sram_gap_limit <= [dict get $target channel]}] \
    settings:channels "partition channel $partition_channel um, memory gap up to $sram_gap_limit um"
  result [expr {$partition_routing_layers eq [list $max_routing_layer]}] settings:over_partitions \
    "signal layers over a partition: $partition_routing_layers"
  result [expr {$column_m6_limit <= [dict get $target column_m6]}] settings:column_m6 \
    "grid share of M6 over the memory columns limited to $column_m6_limit"
}

# die, core and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set specified [dict get $target utilization]
if {$stage eq "final"} {
  puts [format "FIGURE utilization: %.1f%% after clock tree and repair, %.1f of %.1f um2, fillers left out (%.1f%% specified at floorplan)" \
    $utilization $cell_area $core_area $specified]
} else {
  result [expr {$utilization >= $specified - $utilization_below && $utilization <= $specified + $utilization_above}] \
    utilization [format "%.1f%% at %s against %.1f%% specified at floorplan (allowed %.1f to %.1f)" \
    $utilization $stage $specified [expr {$specified - $utilization_below}] [expr {$specified + $utilization_above}]]
}
set shape [expr {$core_height / $core_width}]
result [expr {abs($shape - [dict get $target aspect]) <= $aspect_tolerance}] shape \
  [format "core %.2f x %.2f um, height to width %.3f" $core_width $core_height $shape]
set die [$block getDieArea]
set die_shape [expr {double([$die dy]) / [$die dx]}]
result [expr {abs($die_shape - [dict get $target aspect]) <= $aspect_tolerance}] die_shape \
  [format "die %.2f x %.2f um, height to width %.3f" [um [$die dx]] [um [$die dy]] $die_shape]

# the floorplan's utilization stands for the final layout only on the same die
proc die_area {file} {
  set area ""
  set def [open $file]
  while {[gets $def line] >= 0} {
    if {[regexp {^DIEAREA (.*) ;} $line -> area]} {
      break
    }
  }
  close $def
  return $area
}
if {[info exists ::env(FLOORPLAN_DEF)]} {
  set floorplan_die [die_area $::env(FLOORPLAN_DEF)]
  set final_die [die_area $::env(DEF)]
  result [expr {$floorplan_die ne "" && $floorplan_die eq $final_die}] floorplan_die \
    "die $final_die, at floorplan $floorplan_die"
}

# macros: legal, oriented, and their channels
set orient_of {}
if {$design eq "pob_top"} {
  foreach name $west_partitions { dict set orient_of $name R0 }
  foreach name $east_partitions { dict set orient_of $name MY }
}
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}] macro:$name \
    "[$inst getPlacementStatus] at [format {%.3f %.3f} [um [$box xMin]] [um [$box yMin]]]"
  set master [[$inst getMaster] getName]
  if {[dict exists $orient_of $name]} {
    set wanted [dict get $orient_of $name]
  } elseif {[string match $transmit_pattern $name]} {
    set wanted MY
  } elseif {[string match $receive_pattern $name]} {
    set wanted R0
  } else {
    set wanted unknown
  }
  result [expr {[$inst getOrient] eq $wanted}] orientation:$name "[$inst getOrient], $wanted wanted"
}
set overlaps 0
set channels {}
foreach a [dict keys $boxes] {
  lassign [dict get $boxes $a] ax0 ay0 ax1 ay1
  set right {}
  set above {}
  foreach b [dict keys $boxes] {
    if {$a eq $b} {
      continue
    }
    lassign [dict get $boxes $b] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      incr overlaps
    }
    if {$ay0 < $by1 && $by0 < $ay1 && $bx0 >= $ax1 && ($right eq "" || $bx0 - $ax1 < [lindex $right 1])} {
      set right [list $b [expr {$bx0 - $ax1}]]
    }
    if {$ax0 < $bx1 && $bx0 < $ax1 && $by0 >= $ay1 && ($above eq "" || $by0 - $ay1 < [lindex $above 1])} {
      set above [list $b [expr {$by0 - $ay1}]]
    }
  }
  # the spine between the two memory columns is no channel
  set a_block [expr {[[[$block findInst $a] getMaster] getName] eq $partition_cell}]
  if {$right ne "" && ($a_block || [[[$block findInst [lindex $right 0]] getMaster] getName] eq $partition_cell)} {
    lappend channels [list $a [lindex $right 0] [lindex $right 1]]
  }
  if {$above ne ""} {
    lappend channels [list $a [lindex $above 0] [lindex $above 1]]
  }
}
result [expr {$overlaps == 0}] macro_overlap "[expr {$overlaps / 2}] overlapping pairs"

# channels: beside a partition as the plan sets them, to within a row, and
# between memories up to the plan's gap
set row_site [[lindex [$block getRows] 0] getSite]
foreach channel $channels {
  lassign $channel a b gap
  if {[[[$block findInst $a] getMaster] getName] eq $partition_cell || [[[$block findInst $b] getMaster] getName] eq $partition_cell} {
    set planned [expr {abs($gap - $partition_channel) < [um [$row_site getHeight]]}]
    set plan "$partition_channel um planned"
  } else {
    set planned [expr {$gap <= $sram_gap_limit + 0.001}]
    set plan "up to $sram_gap_limit um planned"
  }
  result [expr {$planned && $gap <= [dict get $target channel] + 0.001}] channel:$a:$b \
    [format "%.2f um, %s, at most %.1f um specified" $gap $plan [dict get $target channel]]
}

# partitions: each on its edge of the core, stacked north to south in the
# order of the settings
if {$design eq "pob_top"} {
  result [expr {[llength $west_partitions] == 4 && [llength $east_partitions] == 4}] settings:partitions \
    "west $west_partitions, east $east_partitions"
  foreach names [list $west_partitions $east_partitions] side {west east} {
    set below ""
    foreach name $names {
      if {![dict exists $boxes $name]} {
        result 0 edge:$name "no partition of that name is placed"
        continue
      }
      lassign [dict get $boxes $name] x0 y0 x1 y1
      set offset [expr {$side eq "west" ? $x0 - [um [$core xMin]] : [um [$core xMax]] - $x1}]
      set stacked [expr {$below eq "" || $y1 <= $below}]
      result [expr {abs($offset) < [um [$row_site getWidth]] && $stacked}] edge:$name \
        [format "%.3f um from the %s edge of the core%s" $offset $side [expr {$stacked ? "" : ", north of the partition listed before it"}]]
      set below $y0
    }
  }
}

# keep-outs: no cell within macro_keepout of a macro
set intruders 0
set reach [expr {$macro_keepout - 0.001}]
foreach inst $cells {
  set box [$inst getBBox]
  foreach name [dict keys $boxes] {
    lassign [dict get $boxes $name] x0 y0 x1 y1
    if {[um [$box xMax]] > $x0 - $reach && [um [$box xMin]] < $x1 + $reach &&
        [um [$box yMax]] > $y0 - $reach && [um [$box yMin]] < $y1 + $reach} {
      incr intruders
    }
  }
}
if {[llength $macros] > 0} {
  result [expr {$intruders == 0}] keepout "$intruders cells within $macro_keepout um of a macro"
}

# pins: edge and layer
proc pin_place {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set die $::die
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  return [list $side $layer [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [[ord::get_db_block] getBTerms] {
      set name [$port getName]
      if {[string match $pattern $name] && $name ni $names && [$port getSigType] ni {POWER GROUND}} {
        lappend matched $name
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}
set expected {}
if {$design eq "pob_port"} {
  foreach port [port_list $outer_pins] { dict set expected $port [list west $pin_layer] }
  foreach port [port_list $inner_buses] { dict set expected $port [list east $pin_layer] }
} else {
  foreach port [port_list $north_pins] { dict set expected $port [list north $north_pin_layer] }
  foreach port [port_list $south_pins] { dict set expected $port [list south $south_pin_layer] }
  foreach name [concat $west_partitions $east_partitions] {
    regexp {(\d+)$} $name -> n
    set side [expr {$name in $west_partitions ? "west" : "east"}]
    set ports [port_list [list dev${n}_* port${n}_clk port${n}_rst_n]]
    for {set bit [expr {4 * $n + 4}]} {$bit < 4 * $n + 8} {incr bit} {
      lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    lassign [dict get $boxes $name] x0 y0 x1 y1
    foreach port $ports { dict set expected $port [list $side $edge_pin_layer $y0 $y1] }
  }
}
set misplaced {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  if {![dict exists $expected $name]} {
    lappend misplaced "$name (no side planned)"
    continue
  }
  lassign [pin_place $port] side layer height
  lassign [dict get $expected $name] want_side want_layer low high
  if {$side ne $want_side || $layer ne $want_layer || ($low ne "" && ($height < $low || $height > $high))} {
    lappend misplaced "$name ($side $layer, $want_side $want_layer wanted)"
  }
}
result [expr {[llength $misplaced] == 0}] pins "[dict size $expected] ports planned, [llength $misplaced] off their edge or layer [lrange $misplaced 0 4]"

# inner edge of the partition in bus order
if {$design eq "pob_port"} {
  set order {}
  foreach port [port_list $inner_buses] {
    lappend order [list [lindex [pin_place [$block findBTerm $port]] 2] $port]
  }
  set sorted {}
  foreach pair [lsort -real -index 0 $order] {
    lappend sorted [lindex $pair 1]
  }
  result [expr {$sorted eq [port_list $inner_buses]}] pin_order "inner edge south to north in the bus order of the settings"
}

# grid: straps within the layers, and M6 over the memory columns
set top_supply 0
set column_m6 {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set top_supply [expr {max($top_supply, [layer_number $layer])}]
      if {$layer eq "M6"} {
        lappend column_m6 [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
      }
    }
  }
}
result [expr {$top_supply <= [layer_number [dict get $target max_layer]]}] grid_layers \
  "supply wires reach M$top_supply, limit [dict get $target max_layer]"
if {$design eq "pob_top"} {
  foreach pattern [list $transmit_pattern $receive_pattern] {
    set column {}
    foreach name [dict keys $boxes] {
      if {[string match $pattern $name] && ![dict exists $orient_of $name]} {
        lassign [dict get $boxes $name] x0 y0 x1 y1
        if {$column eq ""} {
          set column [list $x0 $y0 $x1 $y1]
        }
        lassign $column cx0 cy0 cx1 cy1
        set column [list [expr {min($cx0, $x0)}] [expr {min($cy0, $y0)}] [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]]
      }
    }
    lassign $column cx0 cy0 cx1 cy1
    set covered 0.0
    foreach box $column_m6 {
      lassign $box x0 y0 x1 y1
      set dx [expr {min($x1, $cx1) - max($x0, $cx0)}]
      set dy [expr {min($y1, $cy1) - max($y0, $cy0)}]
      if {$dx > 0 && $dy > 0} {
        set covered [expr {$covered + $dx * $dy}]
      }
    }
    set share [expr {$covered / (($cx1 - $cx0) * ($cy1 - $cy0))}]
    result [expr {$share <= $column_m6_limit}] column_m6:$pattern [format "grid covers %.1f%% of M6 over the column" [expr {100 * $share}]]
  }
}

# routing layers of signal wires, where there are any: wires and patches
# within the layers, and vias no higher; a via down to M1 is a cell pin's
# access. At the top a wire may reach a partition pin, which lies within
# 0.07 um of the partition's edge, so the partitions are judged a row inside
# their outline.
set max_level [layer_number $max_routing_layer]
set min_level [layer_number $min_routing_layer]
set pin_margin [um [$row_site getHeight]]
set segments 0
set outside_layers 0
set over_partitions 0
set def [open $::env(DEF)]
set def_units 1000.0
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    set def_units [expr {double($def_units)}]
  } elseif {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  }
  if {!$in_nets || ![regexp {(?:ROUTED|NEW) (M\d+)(?: TAPER)? \( (\S+) (\S+)[^)]*\) ?(.*)$} $line -> layer x0 y0 rest]} {
    continue
  }
  incr segments
  set x1 $x0
  set y1 $y0
  set low [layer_number $layer]
  set high $low
  if {[regexp {^\( (\S+) (\S+)} $rest -> x1 y1]} {
    foreach coordinate {x1 y1} start {x0 y0} {
      if {[set $coordinate] eq "*"} {
        set $coordinate [set $start]
      }
    }
  } elseif {[regexp {^([^ ;]+)} $rest -> via_name] && $via_name ne "RECT"} {
    set via [$tech findVia $via_name]
    if {$via eq "NULL"} {
      set via [$block findVia $via_name]
    }
    if {$via ne "NULL"} {
      set low [[$via getBottomLayer] getRoutingLevel]
      set high [[$via getTopLayer] getRoutingLevel]
    }
  }
  if {$high > $max_level || ($low < $min_level && $low == $high)} {
    incr outside_layers
  }
  if {$design ne "pob_top"} {
    continue
  }
  set under_partition_layers 0
  for {set routing_level $low} {$routing_level <= $high} {incr routing_level} {
    if {[[$tech findRoutingLayer $routing_level] getName] ni $partition_routing_layers} {
      set under_partition_layers 1
    }
  }
  if {$under_partition_layers} {
    set wx0 [expr {min($x0, $x1) / $def_units}]
    set wx1 [expr {max($x0, $x1) / $def_units}]
    set wy0 [expr {min($y0, $y1) / $def_units}]
    set wy1 [expr {max($y0, $y1) / $def_units}]
    foreach name [concat $west_partitions $east_partitions] {
      lassign [dict get $boxes $name] px0 py0 px1 py1
      if {$wx0 < $px1 - $pin_margin && $wx1 > $px0 + $pin_margin && $wy0 < $py1 - $pin_margin && $wy1 > $py0 + $pin_margin} {
        incr over_partitions
      }
    }
  }
}
close $def
if {$segments == 0 && $stage eq "final"} {
  result 0 routing_layers "no signal wires in the final layout"
} elseif {$segments == 0} {
  puts "NOTE routing_layers: no signal wires yet, layers judged from the settings only"
} else {
  result [expr {$outside_layers == 0}] routing_layers "$outside_layers of $segments wires and vias outside $min_routing_layer to $max_routing_layer"
  if {$design eq "pob_top"} {
    result [expr {$over_partitions == 0}] over_partitions "$over_partitions wires and vias below [lindex $partition_routing_layers 0] over a partition"
  }
}

# scan: every flop outside the reset synchronizers is a scan flop
set plain {}
set scan_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] || [string match ASYNC_DFF* $master]} {
    if {!([string match DFFASR* $master] && [string match $reset_sync_pattern [$inst getName]])} {
      lappend plain "[$inst getName] ($master)"
    }
  }
}
result [expr {[llength $plain] == 0 && $scan_flops > 0}] scan_flops \
  "$scan_flops scan flops, [llength $plain] plain flops outside the reset synchronizers [lrange $plain 0 4]"
# chains, once stitched: from each scan output back to a scan input through
# shift inputs, buffers, inverters and lockup latches, covering every scan
# flop once; going backwards, each net has one driver, where going forwards a
# flop output also feeds its functional loads
set chain_lengths {}
set chained 0
set broken {}
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]] || [set net [$port getNet]] eq "NULL"} {
    continue
  }
  set length 0
  set visited {}
  set start ""
  while {$net ne "NULL" && $net ni $visited} {
    lappend visited $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      foreach source [$net getBTerms] {
        if {[string match {scan_in*} [$source getName]]} {
          set start [$source getName]
        }
      }
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      incr length
      set net [[$driver findITerm SI] getNet]
    } elseif {[string match D?Lx* $master]} {
      set net [[$driver findITerm D] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master] || [string match HB* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$length > 0} {
    lappend chain_lengths $length
    incr chained $length
    if {$start eq ""} {
      lappend broken [$port getName]
    }
  }
}
if {[llength $chain_lengths] == 0} {
  set note "chains not stitched yet, no scan output is driven through a shift input"
  if {[info exists ::env(REQUIRE_CHAINS)] && $::env(REQUIRE_CHAINS)} {
    result 0 scan_chains $note
  } else {
    puts "NOTE scan_chains: $note"
  }
} else {
  result [expr {$chained == $scan_flops && [llength $broken] == 0}] scan_chains \
    "chains of $chain_lengths flops, $chained of $scan_flops scan flops[expr {[llength $broken] ? ", no scan input reached from $broken" : ""}]"
}

puts "floorplan check $level at $stage: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
