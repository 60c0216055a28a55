set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
regsub {_g[0-9]+$} $level {} design
set mode $::env(MODE)
set corner $::env(CORNER)
set clocks_built [expr {$::env(CLOCKS) eq "propagated"}]

# cells at the corner, memories by their single typical view
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memories {fakeram_256x128 fakeram_256x64}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$release
  }
}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# netlists, with the hierarchy kept so that each partition copy takes its own parasitics
read_verilog $::env(PORT_NETLIST)
if {$design eq "pob_top"} {
  read_verilog $::env(TOP_NETLIST)
}
link_design -hier $design

set partitions {}
if {$design eq "pob_top"} {
  set partitions [get_cells * -filter "is_hierarchical == 1"]
}
proc read_parasitics {} {
  if {$::design eq "pob_top"} {
    read_spef $::env(TOP_SPEF)
  } else {
    read_spef $::env(PORT_SPEF)
  }
}
read_parasitics
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PORT_SPEF)
}

# the port budgets follow the mean register clock once a tree is built
if {![info exists port_budgets]} {
  set port_budgets 1
}
if {$clocks_built && $port_budgets} {
  set ::clock_tree_built 1
}
set sdc $::env(SDC)
read_sdc $sdc
if {$clocks_built} {
  set_propagated_clock [all_clocks]
}

# set_load in the constraints leaves the port nets timed wrongly until their
# parasitics are read again
read_parasitics
