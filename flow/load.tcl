set level $::env(LEVEL)
source flow/$level.tcl
set platform $::env(PLATFORM_DIR)
set build build/$level
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
}
set corner [lindex $corners 0]

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set corner_libraries [dict create]
foreach corner_name $corners {
  set corner_tag [dict get {slow SS fast FF typical TT} $corner_name]
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      set library $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$release
      read_liberty $library
      dict lappend corner_libraries $corner_name $library
    }
  }
}

# memories have a single typical view, used at every corner
if {$design eq "pob_top"} {
  foreach memory [list $payload_cell $header_cell] {
    read_lef $platform/lef/$memory.lef
    read_liberty $platform/lib/NLDM/$memory.lib
    foreach corner_name $corners {
      dict lappend corner_libraries $corner_name $platform/lib/NLDM/$memory.lib
    }
  }
  read_lef $partition_build/$partition_cell.lef
  foreach corner_name $corners {
    read_liberty $partition_build/${partition_cell}_$corner_name.lib
    dict lappend corner_libraries $corner_name $partition_build/${partition_cell}_$corner_name.lib
  }
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
}

# via resistance for extraction, from the platform's RC settings in kilohms:
# the technology LEF gives the cut layers none, and sign-off's extraction
# counts them
set rc_settings [open $platform/setRC.tcl]
foreach line [split [read $rc_settings] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_settings
