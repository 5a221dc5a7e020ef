name,figure,value
sra,bench_dn_line_rate_pct,100
sra,bench_idle_end_ns,8255
sra,bench_idle_start_ns,2255
sra,bench_rx_line_rate_pct,100
sra,bench_tx_line_rate_pct,100
sra,cell_area_um2,10346
sra,core_area_um2,36015.6
sra,die_area_um2,36857.1
sra,excepted_endpoints,13704
sra,exceptions,31
sra,hold_slack_ns,0.008644
sra,max_delays_ns,0.941
sra,period_ns,0.941
sra,power_mw,81.1229
sra,setup_slack_ns,0.056283
sra,synth_cells,49542
sra,timed_endpoints,101377
sra,wire_length_um,565898
