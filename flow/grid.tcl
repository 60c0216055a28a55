source flow/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer [dict keys $strap_pitch] {
  set pitch [dict get $strap_pitch $layer]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap_width $layer] \
    -pitch $pitch -spacing [expr {$pitch / 2 - [dict get $strap_width $layer]}] -offset [expr {$pitch / 4}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level eq "pob_top"} {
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

  # memories: M5 straps across their M4 supply pins, up to the M6 straps
  define_pdn_grid -name memories -macro -cells [list $payload_cell $header_cell] -halo $macro_keepout
  add_pdn_stripe -grid memories -layer M5 -width [dict get $strap_width M5] -pitch $memory_strap_pitch \
    -spacing [expr {$memory_strap_pitch / 2 - [dict get $strap_width M5]}] -offset [expr {$memory_strap_pitch / 4}]
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(OUTPUT_DB)
