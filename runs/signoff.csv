name,figure,value
egx,bench_cycles,9390
egx,bench_rx_link_util_pct,100
egx,bench_table_access_ns,38
egx,bench_tx_link_util_pct,100
egx,cell_area_um2,19044.6
egx,core_area_um2,93585
egx,die_area_um2,96580.5
egx,excepted_endpoints,1284
egx,exceptions,26
egx,hold_slack_ns,0.008215
egx,max_delays_ns,0.6
egx,period_ns,0.677966
egx,power_mw,481.905
egx,setup_slack_ns,0.023423
egx,synth_cells,92099
egx,timed_endpoints,192733
egx,wire_length_um,1.21559e+06
