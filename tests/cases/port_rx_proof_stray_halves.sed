s/assume (rx_first \&\& credits != 3'd0);/assume (1'b1);/
