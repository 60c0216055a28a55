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
# the receive branch aimed 12 ps further ahead at FF than in that build, for
# about 11 ps of hold at FF and 10 ps of setup at SS on the SLVT flops; each
# picosecond at FF is about 1.65 ps at SS
set link_register_groups {rx {u_link_rx.*} 58 fast}
