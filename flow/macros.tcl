source flow/load.tcl
source flow/top_plan.tcl

dict for {name place} $plan {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}

# the channels between each stack and its memory column, and the gaps in the
# columns, carry the partitions' core-side buses across the column; soft
# blockages keep the placer's logic out of them, so that their tracks stay
# free for those wires (the channel beside u_port5 overflowed by 2,163 nets
# against 1,990 tracks)
proc soft_blockage {x0 y0 x1 y1} {
  global block dbu
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
set stack_bottom [expr {$stack_top - $stack_height}]
soft_blockage [expr {$core_lx + $partition_width}] $stack_bottom $transmit_x $stack_top
soft_blockage [expr {$receive_x + $memory_width}] $stack_bottom [expr {$core_ux - $partition_width}] $stack_top
foreach pattern [list $transmit_pattern $receive_pattern] x [list $transmit_x $receive_x] {
  set spans {}
  dict for {name place} $plan {
    if {[string match $pattern $name]} {
      set height [lindex [master_size [[[$block findInst $name] getMaster] getName]] 1]
      lappend spans [list [lindex $place 1] [expr {[lindex $place 1] + $height}]]
    }
  }
  set spans [lsort -real -index 0 $spans]
  for {set k 1} {$k < [llength $spans]} {incr k} {
    soft_blockage $x [lindex $spans [expr {$k - 1}] 1] [expr {$x + $memory_width}] [lindex $spans $k 0]
  }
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

# registers held to a box of their own, in um
if {[info exists register_regions]} {
  foreach {name pattern box} $register_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set members 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr members
      }
    }
    puts "macros: $members cells of $pattern in region $name"
  }
}
puts [format "macros: partitions %.3f x %.3f um, channel %.2f um, memory gap %.2f um, stack %.1f um, column %.1f um" \
  $partition_width $partition_height $partition_channel $memory_gap $stack_height [expr {$column_height + 4 * $memory_gap}]]

write_db $::env(OUTPUT_DB)
