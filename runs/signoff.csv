name,figure,value
sra,bench_dn_line_rate_pct,100
sra,bench_idle_end_ns,8225
sra,bench_idle_start_ns,2225
sra,bench_rx_line_rate_pct,100
sra,bench_tx_line_rate_pct,100
sra,cell_area_um2,10912.6
sra,core_area_um2,36612.2
sra,die_area_um2,37460.5
sra,excepted_endpoints,11310
sra,exceptions,31
sra,hold_slack_ns,0.012551
sra,max_delays_ns,0.941
sra,period_ns,0.941
sra,power_mw,82.5637
sra,setup_slack_ns,0.10627
sra,synth_cells,55945
sra,timed_endpoints,110587
sra,wire_length_um,624646
