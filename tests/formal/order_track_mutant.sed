s/^module pob_order_track (/module pob_order_track_mutant (/
s/answer_select\[d\] = answer_valid && fence\[d\] == FLIGHT && head\[d\] == answer_tag;/answer_select[d] = answer_valid \&\& (d == 0 ? {fence[d][1], 1'b0} : fence[d]) == FLIGHT \&\& head[d] == answer_tag;/
