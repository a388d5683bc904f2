name,figure,value
pistoia_ha,bench_rx_gbps,51.05
pistoia_ha,bench_tx_gbps,54.42
pistoia_ha,cell_area_um2,15788.3
pistoia_ha,core_area_um2,38953.1
pistoia_ha,die_area_um2,39942.3
pistoia_ha,excepted_endpoints,3176
pistoia_ha,exceptions,14
pistoia_ha,hold_slack_ns,-0.026329
pistoia_ha,max_delays_ns,1.176
pistoia_ha,multicycles,-1
pistoia_ha,period_ns,1.176
pistoia_ha,power_mw,51.3896
pistoia_ha,setup_slack_ns,-0.019939
pistoia_ha,synth_cells,75709
pistoia_ha,timed_endpoints,101615
pistoia_ha,wire_length_um,856027
