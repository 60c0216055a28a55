# bad input for the port cells check: every delay cell of the partition's
# routed netlist becomes a two-input AND gate on the same pin, so each device
# input that meets one now meets logic
s/^ HB[0-9]xp67_ASAP7_75t_[RLS]* / AND2x2_ASAP7_75t_R /
