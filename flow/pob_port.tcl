set design pob_port

# floorplan
set core_utilization 58.0
set aspect_ratio 1.0
set core_margin 1.08
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_keepout 0

# routing
set min_routing_layer M2
set max_routing_layer M6

# pins, listed south to north
set pin_layer M6
set outer_pins {dev_out_data* dev_out_header* dev_out_abort dev_out_first dev_out_ready dev_out_valid scan_in* scan_en scan_clk port_rst_n port_clk test_mode scan_out* dev_in_ready dev_in_valid dev_in_first dev_in_header* dev_in_data*}
set inner_buses {cfg_* rx_credit rx_data* rx_header* rx_first rx_valid core_rst_n core_clk tx_req tx_req_dest* tx_grant tx_valid tx_header* tx_data* tx_flag_credit tx_flag_token* tx_flag_token_valid tx_flag_data* tx_flag_header* tx_flag_valid tok_*}

# power grid
set rail_width 0.018
set strap_width {M5 0.12 M6 0.288}
set strap_pitch {M5 10.8 M6 10.8}
set supply_pin_layer M6

# scan
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set reset_sync_pattern {*reset_sync*}

# placement
# inputs that reach gates rather than registers are buffered at the pin
set buffered_inputs {dev_out_ready port_rst_n core_rst_n}
set input_buffer BUFx4_ASAP7_75t_R

# clock muxes go beside these pins
set clock_mux_ports {core_clk port_clk}
set strict_setup_checks 1
set place_density 0.68

# scan chains, stitched by location after global placement
set scan_chain_count 4
set scan_band_rows 4
set lockup_master DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx2_ASAP7_75t_R
# synchronizer stages by name, the first stage's index captured
set sync_first_stage {_sync\.stage\\?\[(0)\\?\]}
set sync_second_stage {_sync\.stage\\?\[1\\?\]}

# clock tree
# SLVT clock buffers: the partition's mean core_clk insertion falls from 348
# to 290 ps against LVT ones, for about 4% of its cells
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set roots_at_pins {scan_clk}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 30
set clock_max_slew 60
set clock_cluster_size 32
set clock_max_wire 120
set clock_line_ports {}
set clock_line_buffer BUFx12f_ASAP7_75t_L

# repair margins behind the tree: hold inside the partition reads a few ps
# worse in flat timing than alone
set setup_margin 0
set hold_margin 0
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# design repair on the global routes
set route_design_repair 1

# routing: clocks from M4 up, every layer derated for the grid and pin access
set min_clock_layer M4
set routing_adjustment 0.25

# repair on the routed database
set eco_setup_margin 5
set eco_hold_margin 5

# fillers
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
