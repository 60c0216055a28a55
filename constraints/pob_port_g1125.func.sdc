# 1.125 GHz grade
# the core-side pins keep 330 ps inside the partition, as at 941 ps less the
# grade's 53 ps spread over both sides of the boundary
set core_period 888
set core_pin_budget 530
source constraints/pob_port.func.sdc
