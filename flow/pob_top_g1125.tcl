source flow/pob_top.tcl
set partition_build build/pob_port_g1125
