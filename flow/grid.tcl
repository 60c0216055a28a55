source flow/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap offsets
set strap_offset [dict create]
foreach layer [dict keys $strap_pitch] {
  dict set strap_offset $layer [expr {[dict get $strap_pitch $layer] / 4}]
}

# M7 phase at the top: the memories' M6 straps reach only the M7 straps that
# cross the memory, so the phase is chosen to put a VDD and a VSS strap over
# every memory, with the most room to its edges. At a quarter pitch the
# receive column had no VSS strap over it, and its VSS drop was the worst.
if {$design eq "pob_top"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_lx [expr {double([[$block getCoreArea] xMin]) / $dbu}]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $payload_cell $header_cell]} {
      set box [$inst getBBox]
      lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
  }
  set half [expr {[dict get $strap_pitch M7] / 2}]
  set edge [expr {[dict get $strap_width M7] / 2}]
  set best_room -1.0
  for {set step 0} {$step < round($half / 0.004)} {incr step} {
    set phase [expr {$step * 0.004}]
    set room 1e9
    foreach span [lsort -unique $spans] {
      lassign $span left right
      set first [expr {$core_lx + $phase + $half * ceil(($left + $edge - $core_lx - $phase) / $half)}]
      set room [expr {min($room, $first - $left - $edge, $right - $edge - $first - $half)}]
    }
    if {$room > $best_room} {
      set best_room $room
      dict set strap_offset M7 $phase
    }
  }
  if {$best_room < 0} {
    error "grid: no M7 phase puts a VDD and a VSS strap over every memory"
  }
  puts [format "grid: M7 offset %.3f um, a VDD and a VSS strap over every memory with %.2f um to spare" \
    [dict get $strap_offset M7] $best_room]
}

# cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer [dict keys $strap_pitch] {
  set pitch [dict get $strap_pitch $layer]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap_width $layer] \
    -pitch $pitch -spacing [expr {$pitch / 2 - [dict get $strap_width $layer]}] -offset [dict get $strap_offset $layer]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$design eq "pob_top"} {
  # pdngen spaces V6 cuts closer than the deck allows, so the M6 to M7 vias
  # take an explicit cut pitch
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $upper_cut_pitch

  # partitions: M7 straps land on their M6 supply pins. The core's M5 and M6
  # straps stop one keepout short of them, as the rows do: ended at their
  # edges, an M5 strap 0.16 um beside the west stack's core-side pins and the
  # M6 strap ends beside the pins in line with them left those pins no way out
  # on M6, and the router's vias onto them broke cut spacing.
  define_pdn_grid -name partitions -macro -cells $partition_cell -halo $macro_keepout
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $upper_cut_pitch

  # memories: M5 straps across every row of their M4 supply pins, and M6
  # straps of their own up to the M7 straps over them. The core's M6 straps,
  # which these replace over the memories, are 21.6 um apart, and over the
  # headers the VSS straps lay on the north edge and 20 um from the south edge.
  define_pdn_grid -name memories -macro -cells [list $payload_cell $header_cell] -halo $macro_keepout
  add_pdn_stripe -grid memories -layer M5 -width [dict get $strap_width M5] -pitch $memory_strap_pitch \
    -spacing [expr {$memory_strap_pitch / 2 - [dict get $strap_width M5]}] -offset [expr {$memory_strap_pitch / 4}]
  add_pdn_stripe -grid memories -layer M6 -width [dict get $strap_width M6] -pitch $memory_m6_pitch \
    -spacing [expr {$memory_m6_pitch / 2 - [dict get $strap_width M6]}] -offset [expr {$memory_m6_pitch / 4}]
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
  add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch $upper_cut_pitch
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(OUTPUT_DB)
