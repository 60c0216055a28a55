name,figure,value
pob_port,bench_rx_cycles_per_kwrite,2000
pob_port,bench_tx_cycles_per_kwrite,2000
pob_port,cell_area_um2,7348.86
pob_port,core_area_um2,11734.1
pob_port,die_area_um2,12206.7
pob_port,excepted_endpoints,5124
pob_port,exceptions,20
pob_port,hold_slack_ns,0.005313
pob_port,max_delays_ns,1.441
pob_port,period_ns,0.941
pob_port,power_mw,4.69232
pob_port,setup_slack_ns,0.03836
pob_port,synth_cells,26896
pob_port,timed_endpoints,45735
pob_port,wire_length_um,267179
