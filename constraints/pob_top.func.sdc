# core clock
# a speed grade's own constraints set core_period and the partition views'
# folder, then read this file
if {![info exists core_period]} {set core_period 941}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# port clocks
for {set n 0} {$n < 8} {incr n} {
  create_clock -name port${n}_clk -period 1000 [get_ports port${n}_clk]
  set_clock_uncertainty -setup 30 [get_clocks port${n}_clk]
  set_clock_uncertainty -hold 8 [get_clocks port${n}_clk]
}

# register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# clock slew at every register and memory clock pin
set_max_transition -clock_path 60 [get_clocks {core_clk port*_clk reg_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have a typical view only, so they take 10% each way at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# test_mode low gives every pob_clock_mux its functional clock and frees the
# synchronized resets, and scan_en low leaves the clock gates to their enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is stopped in functional operation; the clock muxes are built with
# a term that would otherwise keep it live at their outputs
set_case_analysis 0 [get_ports scan_clk]

# the partitions tie device header bits 63:54 to zero, so their abstracts have
# no arcs to these pins; holding them keeps the top's header ports from
# reading as unconstrained endpoints
set zero_header_pins {}
for {set bit 54} {$bit < 64} {incr bit} {
  lappend zero_header_pins {*}[get_pins "u_port*/dev_out_header\[$bit\]"]
}
set_case_analysis 0 $zero_header_pins

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports link_tx_*]

source /opt/signoff/sdc.tcl

# socket link, 65% of the period outside each way at the north edge (612 ps at
# 941 ps, rounded up), from the clock of the top's register nearest the mean arrival of the top's own registers.
# Timed flat, with the partitions' registers in view, the reference is
# chosen among the top's registers alone, as at this level.
proc top_register_reference {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match u_port*/* [get_full_name $pin]] || [get_property $cell is_macro]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [list [expr {($early + $late) / 2.0}] $pin]
    }
  }
  if {![llength $arrivals]} {
    return [list -clock $clock]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index 0 [lmap entry $arrivals {list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]] 0 1]
  return [list -clock $clock -reference_pin $nearest]
}
if {[get_property [get_cells u_port0] is_hierarchical] && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set link_side [top_register_reference core_clk]
} else {
  set link_side [at_mean_arrival core_clk]
}
set link_budget [expr {int(ceil(0.65 * $core_period))}]
set_input_delay {*}$link_side -max $link_budget [get_ports link_rx_*]
set_input_delay {*}$link_side -min 0 [get_ports link_rx_*]
set_output_delay {*}$link_side -max $link_budget [get_ports link_tx_*]
set_output_delay {*}$link_side -min 0 [get_ports link_tx_*]

# device ports, 450 ps outside each way at each partition's outer edge,
# counted as in the partition from the mean clock arrival at its port
# registers. Where the partition is a hardened block, those registers lie
# inside its timing view, where at_mean_arrival finds none; a virtual clock
# for each port then stands for them, its latency the port clock's arrival at
# the partition's port_clk pin plus the partition's own mean arrival behind
# that pin, at this corner, as the partition's views record it
# (flow/abstract.tcl). Timed flat, the registers are seen and counted directly.
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set device_corner [dict get {SS slow TT typical FF fast} $::env(SIGNOFF_CORNER)]
} elseif {[info exists ::corner]} {
  set device_corner $::corner
} else {
  set device_corner slow
}
set device_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set partition_mean_arrival(port_clk) 0.0
if {$device_tree_built} {
  if {![info exists partition_views]} {set partition_views build/pob_port}
  source $partition_views/pob_port_${device_corner}_clocks.tcl
}
proc device_pin_arrival {pin clock} {
  # a layout session with several scenes names one: its first, the main corner's
  if {[catch {with_output_to_variable text [list report_arrival -digits 3 $pin]}]} {
    set scene [[lindex [sta::scenes] 0] name]
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "device ports: no arrival of $clock at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}
for {set n 0} {$n < 8} {incr n} {
  set device_inputs [get_ports "dev${n}_in_valid dev${n}_in_first dev${n}_in_header* dev${n}_in_data* dev${n}_out_ready"]
  set device_outputs [get_ports "dev${n}_in_ready dev${n}_out_valid dev${n}_out_first dev${n}_out_abort dev${n}_out_header* dev${n}_out_data*"]
  if {[get_property [get_cells u_port$n] is_hierarchical]} {
    set device_side [at_mean_arrival port${n}_clk]
  } else {
    create_clock -name port${n}_device_clk -period 1000
    set_clock_uncertainty -setup 30 [get_clocks port${n}_device_clk]
    set_clock_uncertainty -hold 8 [get_clocks port${n}_device_clk]
    if {$device_tree_built} {
      set_propagated_clock [get_clocks port${n}_clk]
      set_clock_latency [expr {[device_pin_arrival u_port${n}/port_clk port${n}_clk] + $partition_mean_arrival(port_clk)}] \
        [get_clocks port${n}_device_clk]
    }
    set device_side [list -clock port${n}_device_clk]
  }
  set_input_delay {*}$device_side -max 450 $device_inputs
  set_input_delay {*}$device_side -min 0 $device_inputs
  set_output_delay {*}$device_side -max 450 $device_outputs
  set_output_delay {*}$device_side -min 0 $device_outputs
}

# register port, 4 ns outside each way at the south edge
set register_side [at_mean_arrival reg_clk]
set register_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set register_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$register_side -max 4000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 4000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# register and core clock crossings
# reg_clk is asynchronous to core_clk; the request and acknowledge cross through
# pob_sync chains and the address and data they qualify are held stable, so
# one core period bounds every path between the two
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# resets
# every reset is asserted asynchronously and released through a pob_reset_sync
# in each domain it clears, so it is bounded to the synchronizers and has no
# hold check; the port resets go straight to their partitions
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n reg_rst_n port*_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n port*_rst_n}]

# scan pins
# scan data moves only in mode shift, where these pins are timed against
# scan_clk; a chain may start or end in any functional clock, so here the pins
# are only bounded. A partition's chain ends behind its own clock tree, which
# its timing view counts into the arc to its scan_out pin, so the bound is two
# core periods
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
