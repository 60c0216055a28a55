source flow/load.tcl
source flow/top_plan.tcl

dict for {name place} $plan {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}

# link registers in the band between the stacks and the north edge, where
# the budget of the link puts them
set band [odb::dbRegion_create $block link_band]
$band setRegionType INCLUSIVE
odb::dbBox_create $band [expr {round($core_lx * $dbu)}] [expr {round($stack_top * $dbu)}] \
  [expr {round($core_ux * $dbu)}] [expr {round($core_uy * $dbu)}]
set members 0
foreach inst [$block getInsts] {
  foreach unit $link_band_units {
    if {[string match $unit.* [$inst getName]]} {
      $band addInst $inst
      incr members
    }
  }
}

puts "macros: $members cells of $link_band_units in the link band"
puts [format "macros: partitions %.3f x %.3f um, channel %.2f um, memory gap %.2f um, stack %.1f um, column %.1f um" \
  $partition_width $partition_height $partition_channel $memory_gap $stack_height [expr {$column_height + 4 * $memory_gap}]]

write_db $::env(OUTPUT_DB)
