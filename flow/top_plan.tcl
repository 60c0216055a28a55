set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size $partition_cell] partition_width partition_height
lassign [master_size $payload_cell] memory_width payload_height
set header_height [lindex [master_size $header_cell] 1]

# partitions, north to south, with the stack centred on the core
set stack_height [expr {4 * $partition_height + 3 * $partition_channel}]
set stack_top [expr {$core_ly + $row_height * round(($core_uy - $core_ly + $stack_height) / 2.0 / $row_height)}]
set plan [dict create]
foreach names [list $west_partitions $east_partitions] x [list $core_lx [expr {$core_ux - $partition_width}]] orient {R0 MY} {
  set y $stack_top
  foreach name $names {
    set y [expr {$y - $partition_height}]
    dict set plan $name [list $x $y $orient]
    set y [expr {$y - $partition_channel}]
  }
}

# memory columns: header at the north end, payload 0 to 3 going south,
# transmit mirrored so that both columns face the spine
proc memories {pattern cell} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set column_height [expr {$header_height + 4 * $payload_height}]
set memory_gap [expr {min($sram_gap_limit, max(0.0, ($stack_height - $column_height) / 4.0))}]
set column_top [expr {$stack_top - ($stack_height - $column_height - 4 * $memory_gap) / 2.0}]
set transmit_x [expr {$core_lx + $partition_width + $partition_channel}]
set receive_x [expr {$core_ux - $partition_width - $partition_channel - $memory_width}]
foreach pattern [list $transmit_pattern $receive_pattern] x [list $transmit_x $receive_x] orient {MY R0} {
  set column [concat [memories $pattern $header_cell] [memories $pattern $payload_cell]]
  if {[llength $column] != 5} {
    error "top_plan: $pattern matches [llength $column] memories, not one header and four payload"
  }
  set y $column_top
  foreach name $column {
    lassign [master_size [[[$block findInst $name] getMaster] getName]] width height
    set y [expr {$y - $height}]
    set snapped [expr {$core_ly + $row_height * ceil(($y - $core_ly) / $row_height)}]
    dict set plan $name [list [expr {$site_width * round($x / $site_width)}] $snapped $orient]
    set y [expr {$snapped - $memory_gap}]
  }
}
