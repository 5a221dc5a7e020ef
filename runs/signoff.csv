name,figure,value
sra,bench_dn_line_rate_pct,100
sra,bench_idle_end_ns,8225
sra,bench_idle_start_ns,2225
sra,bench_rx_line_rate_pct,100
sra,bench_tx_line_rate_pct,100
sra,cell_area_um2,10628.5
sra,core_area_um2,36612.2
sra,die_area_um2,37460.5
sra,excepted_endpoints,11326
sra,exceptions,31
sra,hold_slack_ns,0.013451
sra,max_delays_ns,0.941
sra,period_ns,0.941
sra,power_mw,82.3823
sra,setup_slack_ns,0.081012
sra,synth_cells,54688
sra,timed_endpoints,107281
sra,wire_length_um,625808
