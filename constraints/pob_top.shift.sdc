# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clock slew at every register and memory clock pin
set_max_transition -clock_path 60 [get_clocks {scan_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have a typical view only, so they take 10% each way at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# test_mode high puts scan_clk on every register through pob_clock_mux and holds
# the synchronized resets inactive, and scan_en high shifts the chains and opens
# every clock gate
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# with scan_en high every scan flop captures its shift input, so the checks
# of the functional data input are off while the chains shift
set_disable_timing -from CLK -to D [get_cells -hierarchical -filter "ref_name =~ SDFHx*"]

# the resets stay inactive while the chains shift
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n port*_rst_n}]

# the functional clocks are stopped while the chains shift; the clock muxes are
# built with a term that would otherwise keep them live at their outputs
set_case_analysis 0 [get_ports {core_clk port*_clk reg_clk}]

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

# every pin against scan_clk, 40% of its period outside each way
set scan_side [at_mean_arrival scan_clk]
set held_inputs [get_ports {core_clk port*_clk reg_clk test_mode scan_en core_rst_n reg_rst_n port*_rst_n}]
set scan_inputs [delete_from_list [all_inputs -no_clocks] $held_inputs]
set scan_outputs [all_outputs]
set_input_delay {*}$scan_side -max 4000 $scan_inputs
set_input_delay {*}$scan_side -min 0 $scan_inputs
set_output_delay {*}$scan_side -max 4000 $scan_outputs
set_output_delay {*}$scan_side -min 0 $scan_outputs
