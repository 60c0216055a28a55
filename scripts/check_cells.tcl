set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/$level.tcl

# the specification's limits, in percent of the level's own standard cells
set hold_limit 10.0
set slvt_limit 25.0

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
set dbu [$block getDbUnitsPerMicron]
set failed 0
proc result {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

# standard cells of this level: no macros, partitions, fillers, decaps or taps
set cells 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set hold_masters [dict create]
set slvt_count 0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]

  # hold repair names each cell that it adds holdN, the routed hold patch
  # hold_patch_N
  if {[regexp {(^|[./])hold(_patch_)?[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]
  }

  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + $area}]
  }
}
if {$cells == 0} {
  puts "FAIL cells: no standard cells in $::env(DEF)"
  exit 1
}

set hold_share [expr {100.0 * $hold_area / $cell_area}]
set kinds {}
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] {
  lappend kinds "$name $count"
}
result [expr {$hold_share < $hold_limit}] hold_buffers [format "%.2f%% of the cell area, %d buffers of %.1f um2 in %.1f um2 (limit under %.0f%%)%s" \
  $hold_share $hold_count $hold_area $cell_area $hold_limit [expr {$hold_count ? ", [join [lrange $kinds 0 5] {, }]" : ""}]]

set slvt_share [expr {100.0 * $slvt_count / $cells}]
result [expr {$slvt_share <= $slvt_limit}] slvt [format "%d of %d cells, %.2f%% by count and %.2f%% by area (limit %.0f%% of cells)" \
  $slvt_count $cells $slvt_share [expr {100.0 * $slvt_area / $cell_area}] $slvt_limit]

puts "cell check $level: [expr {2 - $failed}] passed, $failed failed"
if {$failed > 0} {
  exit 1
}
