name,figure,value
pistoia_ha,bench_rx_gbps,51.05
pistoia_ha,bench_tx_gbps,54.42
pistoia_ha,cell_area_um2,16010.4
pistoia_ha,core_area_um2,38953.1
pistoia_ha,die_area_um2,39942.3
pistoia_ha,excepted_endpoints,3176
pistoia_ha,exceptions,15
pistoia_ha,hold_slack_ns,0.004626
pistoia_ha,max_delays_ns,1.176
pistoia_ha,multicycles,-1
pistoia_ha,period_ns,1.176
pistoia_ha,power_mw,51.6616
pistoia_ha,setup_slack_ns,0.011487
pistoia_ha,synth_cells,75642
pistoia_ha,timed_endpoints,101572
pistoia_ha,wire_length_um,883657
