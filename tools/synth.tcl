lassign $argv level out
regsub {_g[0-9]+$} $level {} design
set parameters {}
set units 0
foreach word [lrange $argv 2 end] {
  if {$word eq "units"} {
    set units 1
  } else {
    lappend parameters $word
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# slow corner cells, RVT and LVT
foreach vt {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# memories last, because the first library sets the units
if {$design eq "pob_top"} {
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
}

# wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
if {$design eq "pob_top"} {
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
}

# cells kept out of the netlist
# every register must be a flop that the layout can swap for its scan twin, so
# DFFHQx4 and the falling-edge flops are barred, and so are latches; the scan
# flops come only from the swap
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF*}

# registers as written
# the layout swaps registers by name and the rtl check pairs them with the RTL,
# so constant and equal registers stay and none holds its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design, with the defines that the level's design file names (a speed
# grade's RTL options)
set options {}
foreach parameter $parameters {
  lappend options -parameter $parameter
}
set design_file [open designs/$level.json]
set design_text [read $design_file]
close $design_file
if {[regexp {"defines":\s*\[([^\]]*)\]} $design_text -> listed]} {
  foreach {- name} [regexp -all -inline {"([^"]+)"} $listed] {
    lappend options -define [expr {[string match *=* $name] ? $name : "$name=1"}]
  }
}
if {$design eq "pob_top"} {
  read_rtl -top pob_top -blackbox pob_port {*}$options [lsort [glob rtl/*.sv]]
} else {
  set sources {}
  foreach name {pob_sync pob_reset_sync pob_clock_gate pob_clock_mux pob_async_fifo pob_port_ingress
                pob_port_egress pob_window_map pob_order_track pob_tag_table pob_port_tx pob_port_rx
                pob_port_cfg pob_port} {
    lappend sources rtl/$name.sv
  }
  read_rtl -top pob_port {*}$options $sources
}
if {$units && $design eq "pob_top"} {
  set_keep_hierarchy -ports pob_tx_queue pob_rx_queue pob_fence_unit pob_link_tx pob_link_rx pob_csr pob_sram_256x128 pob_sram_256x64
} elseif {$units} {
  set_keep_hierarchy -ports pob_async_fifo pob_port_ingress pob_port_egress pob_window_map pob_order_track pob_tag_table pob_port_tx pob_port_rx pob_port_cfg
}
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# clock gates
# the instantiated ICG cells stay even where an enable is constant, so that
# every gated branch keeps its test enable
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
