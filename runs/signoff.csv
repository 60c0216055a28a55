name,figure,value
pob_port,bench_rx_cycles_per_kwrite,2000
pob_port,bench_tx_cycles_per_kwrite,2000
pob_port,cell_area_um2,7347.17
pob_port,core_area_um2,11734.1
pob_port,die_area_um2,12206.7
pob_port,excepted_endpoints,5124
pob_port,exceptions,20
pob_port,hold_slack_ns,0.005047
pob_port,max_delays_ns,1.441
pob_port,period_ns,0.941
pob_port,power_mw,4.68711
pob_port,setup_slack_ns,0.033941
pob_port,synth_cells,26896
pob_port,timed_endpoints,45735
pob_port,wire_length_um,267437
pob_port_g1125,bench_rx_cycles_per_kwrite,2000
pob_port_g1125,bench_tx_cycles_per_kwrite,2000
pob_port_g1125,cell_area_um2,7445.28
pob_port_g1125,core_area_um2,11734.1
pob_port_g1125,die_area_um2,12206.7
pob_port_g1125,excepted_endpoints,5124
pob_port_g1125,exceptions,20
pob_port_g1125,hold_slack_ns,0.006623
pob_port_g1125,max_delays_ns,1.388
pob_port_g1125,period_ns,0.888
pob_port_g1125,setup_slack_ns,0.028944
pob_port_g1125,synth_cells,26925
pob_port_g1125,timed_endpoints,45735
pob_port_g1125,wire_length_um,265995
pob_top,bench_rx_cycles_per_kwrite,2000
pob_top,bench_tx_cycles_per_kwrite,2000
pob_top,cell_area_um2,6505.7
pob_top,core_area_um2,222756
pob_top,die_area_um2,226936
pob_top,excepted_endpoints,492
pob_top,exceptions,20
pob_top,hold_slack_ns,0.014968
pob_top,max_delays_ns,2.823
pob_top,period_ns,0.941
pob_top,power_mw,107.246
pob_top,setup_slack_ns,0.006175
pob_top,synth_cells,27886
pob_top,timed_endpoints,35827
pob_top,wire_length_um,1.80842e+06
pob_top_g1125,bench_rx_cycles_per_kwrite,2000
pob_top_g1125,bench_tx_cycles_per_kwrite,2000
pob_top_g1125,cell_area_um2,6704.31
pob_top_g1125,core_area_um2,222756
pob_top_g1125,die_area_um2,226936
pob_top_g1125,excepted_endpoints,492
pob_top_g1125,exceptions,20
pob_top_g1125,hold_slack_ns,0.009483
pob_top_g1125,max_delays_ns,2.664
pob_top_g1125,period_ns,0.888
pob_top_g1125,power_mw,72.6019
pob_top_g1125,setup_slack_ns,0.007507
pob_top_g1125,synth_cells,27773
pob_top_g1125,timed_endpoints,35827
pob_top_g1125,wire_length_um,1.82871e+06
