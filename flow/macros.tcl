source flow/load.tcl
source flow/top_plan.tcl

dict for {name place} $plan {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}

puts [format "macros: partitions %.3f x %.3f um, channel %.2f um, memory gap %.2f um, stack %.1f um, column %.1f um" \
  $partition_width $partition_height $partition_channel $memory_gap $stack_height [expr {$column_height + 4 * $memory_gap}]]

write_db $::env(OUTPUT_DB)
