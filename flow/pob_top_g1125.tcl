source flow/pob_top.tcl
set partition_build build/pob_port_g1125

# clock tree
# the receive branch 2 ps less early at FF than in the 1.0625 GHz grade: the
# inside budget of the link falls by 19 ps to 310 ps, and each picosecond of
# offset at FF is about 1.65 ps at SS, so the data lanes get back about 3 ps
# of setup and the receive inputs keep about 13 ps of hold at FF over the
# 43 ps floor
set link_register_groups {rx {u_link_rx.*} 46 fast}
