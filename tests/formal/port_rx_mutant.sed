s/^module pob_port_rx #(/module pob_port_rx_mutant #(/
s/owed <= owed + 2'(line_done) - 2'(owed != 2'd0 \&\& !rx_credit);/owed <= owed + 2'(line_done) - 2'(owed != 2'd0 \&\& rx_credit);/
