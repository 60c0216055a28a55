set level $::env(LEVEL)
source flow/$level.tcl
set platform $::env(PLATFORM_DIR)
set build build/$level
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$release
  }
}

# memories have a single typical view, used at every corner
if {$level eq "pob_top"} {
  foreach memory [list $payload_cell $header_cell] {
    read_lef $platform/lef/$memory.lef
    read_liberty $platform/lib/NLDM/$memory.lib
  }
  read_lef build/$partition_cell/$partition_cell.lef
  read_liberty build/$partition_cell/${partition_cell}_$corner.lib
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
}
