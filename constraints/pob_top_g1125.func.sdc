# 1.125 GHz grade
set core_period 888
set partition_views build/pob_port_g1125
source constraints/pob_top.func.sdc
