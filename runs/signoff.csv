name,figure,value
egx,bench_cycles,9390
egx,bench_rx_link_util_pct,100
egx,bench_table_access_ns,38
egx,bench_tx_link_util_pct,100
egx,cell_area_um2,19053.2
egx,core_area_um2,93585
egx,die_area_um2,96580.5
egx,excepted_endpoints,1284
egx,exceptions,26
egx,hold_slack_ns,0.008283
egx,max_delays_ns,0.6
egx,period_ns,0.677966
egx,power_mw,481.915
egx,setup_slack_ns,0.023366
egx,synth_cells,92211
egx,timed_endpoints,192739
egx,wire_length_um,1.21789e+06
