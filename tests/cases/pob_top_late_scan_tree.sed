# the scan H-tree to the partitions starts behind six more chain buffers, so
# the partitions' scan_clk comes about 39 ps later at FF than built
s/^\( *BUFx16f_ASAP7_75t_SL scan_tree_\(east\|west\)_1 (\.A(\)scan_tree_root_net)/\1late_scan_clk_6)/
/^endmodule/i\
 wire late_scan_clk_1, late_scan_clk_2, late_scan_clk_3, late_scan_clk_4, late_scan_clk_5, late_scan_clk_6;\
 BUFx12f_ASAP7_75t_SL late_scan_clock_1 (.A(scan_tree_root_net), .Y(late_scan_clk_1));\
 BUFx12f_ASAP7_75t_SL late_scan_clock_2 (.A(late_scan_clk_1), .Y(late_scan_clk_2));\
 BUFx12f_ASAP7_75t_SL late_scan_clock_3 (.A(late_scan_clk_2), .Y(late_scan_clk_3));\
 BUFx12f_ASAP7_75t_SL late_scan_clock_4 (.A(late_scan_clk_3), .Y(late_scan_clk_4));\
 BUFx12f_ASAP7_75t_SL late_scan_clock_5 (.A(late_scan_clk_4), .Y(late_scan_clk_5));\
 BUFx12f_ASAP7_75t_SL late_scan_clock_6 (.A(late_scan_clk_5), .Y(late_scan_clk_6));
