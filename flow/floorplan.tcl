source flow/load.tcl
read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [$db getLibs] {
  if {[set site_master [$library findSite $site]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]

# cell area, with every flop counted as its scan twin
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {[regexp {^(.+?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base vt] && [dict exists $scan_map $base]} {
    set master [$db findMaster [dict get $scan_map $base]_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# taps: two end caps and one tap every two tap distances in each row
set tap [$db findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set core_area [expr {($cell_area + $block_area) * 100.0 / $core_utilization}]
for {set i 0} {$i < 3} {incr i} {
  set core_width [expr {sqrt($core_area / $aspect_ratio)}]
  set core_height [expr {$core_width * $aspect_ratio}]
  set taps [expr {($core_height / $row_height) * (2 + $core_width / (2.0 * $tap_distance))}]
  set core_area [expr {($cell_area + $block_area + $taps * $tap_area) * 100.0 / $core_utilization}]
}

# the top must also hold its partition stacks and memory column side by side
if {$design eq "pob_top"} {
  set partition [$db findMaster $partition_cell]
  set partition_width [expr {double([$partition getWidth]) / $dbu}]
  set partition_height [expr {double([$partition getHeight]) / $dbu}]
  set payload [$db findMaster $payload_cell]
  set memory_width [expr {double([$payload getWidth]) / $dbu}]
  set stack_height [expr {4 * $partition_height + 3 * $partition_channel}]
  set least_width [expr {2 * ($partition_width + $partition_channel + $memory_width) + $least_spine_width}]
  if {$core_width < $least_width} {
    puts "floorplan: core widened from [format %.1f $core_width] to [format %.1f $least_width] um for the columns"
    set core_width $least_width
  }
  if {$core_height < $stack_height} {
    puts "floorplan: core raised from [format %.1f $core_height] to [format %.1f $stack_height] um for the stacks"
    set core_height $stack_height
  }
}

set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(round($core_height / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, blocks %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area $block_area \
  [expr {100.0 * ($cell_area + $block_area + $taps * $tap_area) / ($core_width * $core_height)}]]

write_db $::env(OUTPUT_DB)
