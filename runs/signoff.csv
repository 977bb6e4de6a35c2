name,figure,value
egx,bench_cycles,9390
egx,bench_rx_link_util_pct,100
egx,bench_table_access_ns,38
egx,bench_tx_link_util_pct,100
egx,cell_area_um2,19201.2
egx,core_area_um2,93585
egx,die_area_um2,96580.5
egx,excepted_endpoints,1284
egx,exceptions,26
egx,hold_slack_ns,0.009193
egx,max_delays_ns,0.6
egx,period_ns,0.677966
egx,power_mw,482.593
egx,setup_slack_ns,0.014322
egx,synth_cells,93028
egx,timed_endpoints,193555
egx,wire_length_um,1.23058e+06
