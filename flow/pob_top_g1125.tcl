source flow/pob_top.tcl
set partition_build build/pob_port_g1125

# scan
# the link receive registers are SLVT flops, whose setup time at SS is 15 ps
# shorter than the RVT one's (21 against 36 ps) for about 2 ps more hold time
# at FF: the link's inside budget is 19 ps shorter than at 941 ps, and on
# the RVT flops the receive inputs had 15.4 ps of setup at SS and 2.0 ps of
# hold at FF in sign-off with the branch aimed at 46 ps
set scan_flop_flavors {u_link_rx.* SL}

# clock tree
# the receive branch aimed 52 ps ahead at FF. Aimed at 58 ps, two builds on
# the SLVT flops read 24.8 and 1.3 ps of receive setup at SS and 21.7 and
# 24.5 ps of hold at FF in sign-off, the register nearest the mean drifting
# between them; 6 ps less at FF moves about 10 ps to setup at SS (1.65 ps a
# picosecond), for the middle of that window
set link_register_groups {rx {u_link_rx.*} 52 fast}

# repair on the routed database
# the routed repair aims 25 ps past zero: a top register's path into a
# partition pin read 24.1 ps less in sign-off than in the flow at 888 ps
# (u_csr.cfg_wdata[4] to u_port4/cfg_wdata[4], +22.2 ps in the flow, -1.9 ps
# in sign-off), 24.5 ps of it on the buffered M6 and M7 wire across the die
# and 8.4 ps on the later gated launch clock, less 10.8 ps of later capture
# clock at the partition pin; the 1.0625 GHz grade's 15 ps covered 9.1 ps
set eco_setup_margin 25

# floorplan
# the register bus to the partitions starts at the middle of the spine: from
# u_csr at the south edge, u_csr.cfg_wdata[4] reached u_port4 at the north
# east through 415 um of buffered wire and failed by 7.0 ps in sign-off at SS
# after the routed repair. From the box every partition's core-side pins lie
# within about 260 um; the request side has over 200 ps to spare, being
# bounded by one period across the register clock crossing
set register_regions {register_bus {u_csr.cfg_*} {180 271 210 311}}

# clock tree
# each line buffer between a memory and its tap is counted at 19 ps, not 25:
# in run G u_rx_queue.u_data3 took eleven buffers over 420 um in 204.6 ps
# (18.6 ps each) and came 155.8 ps early in the schedule at SS against the
# 150 ps limit, where the tap's choice had counted it at 130 ps or less
set memory_buffer_delay 19

# placement
# the link transmit outputs start with a BUFx4 at the pin, as the receive
# inputs do, and the repair sizes it again. Started with a BUFx2, the flat
# check through the hierarchy, which times the reference register's branch
# without the flow's credit, left link_tx_data[3] 6.8 ps short at SS, its
# register driving 13.1 fF of wire to its inverter; with this start the
# registers sit nearer their pins (8.9 fF) and the worst output keeps
# 11.9 ps, though most pin buffers end as BUFx2 again
set port_buffer_cells {link_rx_* BUFx4_ASAP7_75t_SL link_tx_* BUFx4_ASAP7_75t_SL}

# repair on the routed database
# clock nets are held to the constraints' 60 ps clock slew on extracted wires
set eco_clock_slew_limit 60
