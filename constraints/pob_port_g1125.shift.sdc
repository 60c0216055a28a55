# 1.125 GHz grade
# shift mode runs on scan_clk alone, so it is the same in every grade
source constraints/pob_port.shift.sdc
