source flow/pob_port.tcl

# repair on the routed database
# sign-off read the tag table's worst hold 0.6 ps under the 5 ps that the
# repair aimed at (+4.4 ps at FF, u_tag_table.g_entry[12].beat_q[90])
set eco_hold_margin 8
