name,figure,value
sra,bench_dn_line_rate_pct,100
sra,bench_idle_end_ns,8225
sra,bench_idle_start_ns,2225
sra,bench_rx_line_rate_pct,100
sra,bench_tx_line_rate_pct,100
sra,cell_area_um2,9820.85
sra,core_area_um2,36612.2
sra,die_area_um2,37460.5
sra,excepted_endpoints,10858
sra,exceptions,31
sra,hold_slack_ns,0.013799
sra,max_delays_ns,0.941
sra,period_ns,0.941
sra,power_mw,80.6164
sra,setup_slack_ns,0.080075
sra,synth_cells,49895
sra,timed_endpoints,101512
sra,wire_length_um,560677
