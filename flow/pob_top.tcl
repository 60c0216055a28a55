set design pob_top

# floorplan
set core_utilization 52.0
set aspect_ratio 1.5
set core_margin 2.16
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# partitions and memories
set partition_cell pob_port
set partition_build build/pob_port
set west_partitions {u_port0 u_port1 u_port2 u_port3}
set east_partitions {u_port4 u_port5 u_port6 u_port7}
set partition_channel 10.8
set sram_gap_limit 12.0
set payload_cell fakeram_256x128
set header_cell fakeram_256x64
set transmit_pattern {*tx_queue.*}
set receive_pattern {*rx_queue.*}
set macro_keepout 1.08
set least_spine_width 20.0
set link_band_units {u_link_tx u_link_rx}

# routing
set min_routing_layer M2
set max_routing_layer M7
set partition_routing_layers {M7}

# pins
set edge_pin_layer M6
set pin_spacing_tracks 1
set north_pin_layer M5
set south_pin_layer M5
set north_pins {link_tx_* link_rx_* core_clk core_rst_n}
set link_pin_groups {link_tx_* transmit link_rx_* receive}
set north_centre_pins {core_clk}
set south_pins {csr_* reg_clk reg_rst_n scan_clk scan_en test_mode scan_in?[0-3]? scan_out?[0-3]?}

# power grid
set rail_width 0.018
set strap_width {M5 0.12 M6 0.288 M7 0.544}
set strap_pitch {M5 10.8 M6 21.6 M7 21.6}
set memory_strap_pitch 4.32
# a VDD and VSS pair of M6 straps every 5.4 um over the memories takes 14 of
# every 84 tracks (17%)
set memory_m6_pitch 5.4
set upper_cut_pitch 0.08
# the busiest partition band carries 34.4% of its M6 tracks across its
# column; a grid covering 20% of M6 there blocks about 31% of the tracks, and
# the crossing fills at most half of the rest
set column_m6_limit 0.20
set supply_pin_layer M7

# scan
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set reset_sync_pattern {*reset_sync*}

# placement
# inputs that reach gates rather than registers, and the link receive
# inputs, are buffered at the pin
set buffered_inputs {csr_req reg_rst_n link_rx_*}
# the link receive inputs take an SLVT buffer: the RVT one took 55 ps at SS
# of a window that sign-off left between -6.2 and +12.3 ps of setup in three
# builds, as the register nearest the mean, which the budget counts from,
# moved by 14 ps
set port_buffer_cells {link_rx_* BUFx4_ASAP7_75t_SL}
# and their budget in the layout holds 15 ps more behind the tree (see
# flow/constraints.tcl): on the layout of run signoff-01e1415 sign-off read
# 5.9 ps less receive setup than the flow without it, 2.1 ps of that for
# its later reference register and 3.8 ps for the path and the timer
# (runs/extraction_split.rst), and the reference drifted 7.5 to 14 ps in
# earlier builds, which 3.8 ps and 11.2 ps of drift cover
set link_input_margin 15
# the link ports' registers stand beside their pins, and sign-off wants a
# buffer at each port that switches
set buffered_outputs {link_tx_*}
# inputs held by case analysis in every mode, which repair passes by, that
# run to every partition: a buffer beside each partition pin
set partition_pin_buffers {test_mode}
# two delay cells in front of each partition's core reset pin (see
# flow/detail_place.tcl)
set partition_pin_delays {core_rst_n {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}}
# repeater trees of inputs held constant in every mode, no weaker than x4
set constant_trees {scan_en test_mode}
set input_buffer BUFx4_ASAP7_75t_R

# nets into or over the partitions keep the edges that their limits give;
# the router's repair for their neighbours' switching buffered 4,829 nets on
# the routed database, which no sign-off limit asks for
set block_noise_repair 0

# clock muxes go beside these pins
set clock_mux_ports {core_clk reg_clk}
# the partitions' abstracts leave their constant outputs and port_rst_n
# unconstrained at the top, so setup findings there are kept, not fatal
set strict_setup_checks 0
set place_density 0.62

# scan chains, stitched by location after global placement
set scan_chain_count 4
set scan_band_rows 4
set lockup_master DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx2_ASAP7_75t_R
# synchronizer stages by name, the first stage's index captured
set sync_first_stage {_sync\.stage\\?\[(0)\\?\]}
set sync_second_stage {_sync\.stage\\?\[1\\?\]}

# clock tree; the memories are clocked early by the skew schedule, off the
# tree while it is built and on the buffer nearest their scheduled arrival after
# SLVT clock buffers: the partition's mean core_clk insertion falls from 348
# to 290 ps against LVT ones, for about 4% of its cells
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 30
# the tree is built for 45 ps so that its leaves keep the SDC's 60 ps on
# the routed wires (a transmit leaf reached 63 ps at 60, and a gated
# branch's buffer 61.6 ps at 50)
set clock_max_slew 45
set clock_cluster_size 32
set clock_max_wire 80
set clock_gate_flavour SL
set gates_beside_roots 1
set clock_line_ports {port*_clk}

# trunks to the partitions' clock pins: a line down the spine to the centre
# of the partitions' pins and an H-tree to the channels beside them, for the
# core clock from the north pin and the scan clock from the south pin; chains
# of small buffers bring the top's registers to the partitions' mean arrival
set core_trunk_port core_clk
set core_trunk_pin core_clk
set scan_trunk_port scan_clk
set scan_trunk_pin scan_clk
# shift mode is balanced at FF, with the partitions' mean 25 ps after the
# top's: the top's routed tree came about 25 ps later than its estimate
# here, the partitions' trunk on the upper layers did not, and the device
# outputs, which run by wire from partition registers to the top's pins,
# missed flat hold by 4.3 ps at FF (the partitions' scan inputs had 52.6 ps)
set scan_balance_corner fast
set scan_partition_lag 25
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_max_wire 120
set trunk_layers M6-M7
set trunk_leaf_reach 20
set trunk_edge_inset 8
set trunk_scan_offset 4.0
set chain_buffer BUFx12f_ASAP7_75t_SL
set trunk_chain_limit 24
# the register port's tree is a sixth as deep as the core tree, so its scan
# clock branch waits about 400 ps in shift mode
set scan_branch_buffer BUFx4_ASAP7_75t_SL
set scan_branch_limit 48
set clock_line_buffer BUFx12f_ASAP7_75t_L
set memory_clock core_clk
set memory_clock_pin clk
set memory_clock_offset 80
set memory_wire_price 0.3
set memory_clock_buffer BUFx12f_ASAP7_75t_SL
set memory_buffer_delay 25
# at most 130 ps early as placed: a tap chosen by cost alone put
# u_tx_queue.u_data3 156 ps early in the schedule against the 150 ps limit
set memory_offset_limit 130
# a memory's line from its tree buffer: the tree's leaves drive 80 um with
# 87 ps of slew, so a buffer every 40 um
set memory_max_wire 40
set link_middle_size 4
set memory_clock_serves "read data to the queue registers, and hold at the memory inputs"

# the link receive registers on a branch of their own, early at FF, which
# saves the hold delay on their inputs; the transmit registers stay on the
# tree, since their short paths to the pins leave no room for an early clock
# at the outputs' hold check (specification, Link window). The group's figure
# is its least offset at FF as routed: the 43 ps floor that the receive
# inputs need for hold there (skew schedule, Floors) and 5 ps more. Setup at SS bounds it from above, since each
# picosecond at FF costs about 1.8 ps there and the data lanes kept 16.4 ps.
set link_register_groups {rx {u_link_rx.*} 48 fast}
# the branch is built on estimated wires, against which every routed
# register came 13 ps or more earlier: 13.5 to 25.7 ps in run
# signoff-01e1415 (estimated mean 35.5 ps, routed 48.5 to 60.7 ps), and 16
# to 28 ps in a build aimed at 45 ps (routed 61 to 73 ps, which left 2.8 ps
# of setup at SS). The estimated branch mean is therefore set this much later.
set link_routed_gain 13
set link_clock_serves(rx) "link receive inputs, which then need no hold delay at FF"
set link_clock_serves(tx) "link transmit outputs"
set link_cluster_size 24
set link_branch_delay 75
# the clock mux stands below the link band, 50 um under the clock pin
set link_tap_reach 120
# the tap is chosen this much early, since the chain behind it can only add delay
set link_tap_margin 30

# device ports run straight to the partitions' device pins; their budgets
# hold against the partitions' own trees, which the views contain
set unrepaired_ports {dev*}

# repair margins behind the tree
# setup repair aims 10 ps past zero, and 15 ps on the routed database: ends
# within 30 ps of zero in the flow lost up to 9.1 ps in sign-off at SS on
# the layout of run signoff-01e1415 (u_port3/rx_header[6]), mostly the
# lower layers' capacitance and the top layer's, which sign-off's extraction
# gives 5 to 23% less and 6% more (runs/extraction_split.rst)
set setup_margin 10
# just under zero: at zero the repair pads every end that meets hold
# narrowly, for coupling that sign-off does not count (4,952 buffers at global
# route with no hold miss, and 6,940 on the routed database for 104 misses
# of -6 ps in total)
set hold_margin -0.01
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# design repair on the global routes
set route_design_repair 0

# routing: clocks from M4 up; at 0.25 of every layer held back the channels
# beside the partitions' core edges overflow (2,321 gcell edges short at
# u_port5), at 0.05 they route
set min_clock_layer M4
set routing_adjustment 0.05

# repair on the routed database
set eco_setup_margin 15
set eco_hold_margin -0.01
# ends under 20 ps of hold on the extracted routed database then get a
# delay cell of their own: on the layout of run signoff-01e1415 register
# ends at 20 to 50 ps of hold in the flow lost up to 9.6 ps in sign-off at
# FF, where sign-off clocked gated branches up to 6.2 ps later
# (runs/extraction_split.rst), and an earlier build lost 14.9 ps at one
# end; the routed repair at a margin of 5 ps put 2,714 buffers on 12 ends
set eco_hold_floor 20
# inputs held by case analysis in every mode, whose trees get a last slew
# repair on the routed database
set held_ports {scan_en test_mode}
# the same in shift mode and for ends fed from an input, where setup allows:
# an input-fed end needs 120 ps of setup beyond the margin, which covers the
# slowest delay cell at SS (HB4xp67, about 100 ps on a short net) and the 20
# ps that the flow reads over sign-off on the input budgets. The scan and
# register port inputs have nanoseconds; the link receive inputs, whose
# window is shared between setup at SS and hold at FF, take their hold from
# the early branch instead.
set eco_input_setup_reserve 120

# fillers: the top's rows are half empty, and one- and two-site fillers made
# 3.4 million instances (a 390 MB DEF); decap cells of up to 22 sites fill the
# wide gaps first. They go in after routing, which leaves no signal wire on M1
# (routing starts at M2), so their M1 shapes meet only the rails they share.
set filler_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
