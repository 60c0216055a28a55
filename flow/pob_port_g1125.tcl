source flow/pob_port.tcl
