source flow/pob_port.tcl
set core_utilization 70.0
