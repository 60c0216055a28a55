# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clock slew at every register and memory clock pin
set_max_transition -clock_path 60 [get_clocks {scan_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test_mode high puts scan_clk on every register through pob_clock_mux and holds
# the synchronized resets inactive, and scan_en high shifts the chains and opens
# every clock gate
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# with scan_en high every scan flop captures its shift input, so the checks
# of the functional data input are off while the chains shift
set_disable_timing -from CLK -to D [get_cells -hierarchical -filter "ref_name =~ SDFHx*"]

# the resets stay inactive while the chains shift
set_case_analysis 1 [get_ports {core_rst_n port_rst_n}]

# the functional clocks are stopped while the chains shift; the clock muxes are
# built with a term that would otherwise keep them live at their outputs
set_case_analysis 0 [get_ports {core_clk port_clk}]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# every pin against scan_clk, 40% of its period outside each way
set scan_side [at_mean_arrival scan_clk]
set scan_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {core_clk port_clk test_mode scan_en core_rst_n port_rst_n}]]
set scan_outputs [all_outputs]
set_input_delay {*}$scan_side -max 4000 $scan_inputs
set_input_delay {*}$scan_side -min 0 $scan_inputs

# the top's scan inputs reach these pins by wire from the top's reference
# register, whose clock path parts from this level's at the end of the scan
# trunk. At FF the 5% derates each way on about 470 ps of that insertion
# (47 ps), the partitions' mean 25 ps after the top's and 5 ps for the spread
# of the partitions' means let the data come up to 77 ps before this
# level's mean. At SS the sum grows with the insertion and the lag, and the
# flat check holds it.
set_input_delay {*}$scan_side -min -80 [get_ports scan_in*]
set_output_delay {*}$scan_side -max 4000 $scan_outputs
set_output_delay {*}$scan_side -min 0 $scan_outputs
