# core clock
# a speed grade's own constraints set core_period and the core-side pin
# budget, then read this file
if {![info exists core_period]} {set core_period 941}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# port clock
create_clock -name port_clk -period 1000 [get_ports port_clk]
set_clock_uncertainty -setup 30 [get_clocks port_clk]
set_clock_uncertainty -hold 8 [get_clocks port_clk]

# clock slew at every register and memory clock pin
set_max_transition -clock_path 60 [get_clocks {core_clk port_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test_mode low gives every pob_clock_mux its functional clock and frees the
# synchronized resets, and scan_en low leaves the clock gates to their enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is stopped in functional operation; the clock muxes are built with
# a term that would otherwise keep it live at their outputs
set_case_analysis 0 [get_ports scan_clk]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# device side, 450 ps outside each way at the outer edge
set port_side [at_mean_arrival port_clk]
set device_inputs [get_ports {dev_in_valid dev_in_first dev_in_header* dev_in_data* dev_out_ready}]
set device_outputs [get_ports {dev_in_ready dev_out_valid dev_out_first dev_out_abort dev_out_header* dev_out_data*}]
set_input_delay {*}$port_side -max 450 $device_inputs
set_input_delay {*}$port_side -min 0 $device_inputs
set_output_delay {*}$port_side -max 450 $device_outputs
set_output_delay {*}$port_side -min 0 $device_outputs

# core side, registered at both ends of the boundary
# 941 ps less 28 ps of uncertainty is split so that flat timing closes when
# each level meets its own share: 560 ps outside covers the top's register
# (60 ps), about 150 um of buffered wire across the channel and the SRAM column
# (250 ps) and 100 ps of skew between the trees, with 150 ps to spare; 353 ps
# inside covers clock to output and a buffered run of up to 40 um to the pin
if {![info exists core_pin_budget]} {set core_pin_budget 560}
set core_side [at_mean_arrival core_clk]
set core_inputs [get_ports {tx_grant tx_flag_credit rx_valid rx_first rx_header* rx_data* tok_valid tok_tag* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set core_outputs [get_ports {tx_req tx_req_dest* tx_valid tx_header* tx_data* tx_flag_valid tx_flag_header* tx_flag_data* tx_flag_token* rx_credit cfg_ready cfg_rdata*}]
set_input_delay {*}$core_side -max $core_pin_budget $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max $core_pin_budget $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# port and core clock crossings
# the two clocks are asynchronous, and every path between them ends in a pob_sync
# chain or in a FIFO word that a synchronized Gray pointer qualifies; one core
# period keeps a pointer's bits and the words it guards within one step
set_max_delay -ignore_clock_latency $core_period -from [get_clocks port_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks port_clk]
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]

# port reset
# port_rst_n is asserted asynchronously and released through one pob_reset_sync
# on port_clk, so it is bounded to that synchronizer and has no hold check.
# the core side sees the reset only through the FIFO handshake
set_max_delay -ignore_clock_latency $core_period -from [get_ports port_rst_n]
set_false_path -hold -from [get_ports port_rst_n]

# core reset
# core_rst_n comes registered from the top, but inside the partition it only
# clears u_core_reset_sync asynchronously, whose release is synchronized on
# core_clk, so it is bounded like the port reset and has no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# scan pins
# scan data moves only in mode shift, where these pins are timed against
# scan_clk; a chain may start or end in either functional clock, so here the
# pins are only bounded
set_max_delay -ignore_clock_latency 500 -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 500 -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
