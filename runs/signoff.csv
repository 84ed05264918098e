name,figure,value
orizaba,bench_peak_end_ns,232117
orizaba,bench_peak_start_ns,23617
orizaba,bench_rx_flit_cycles,128
orizaba,bench_scrub_pass_cycles,5457
orizaba,bench_tx_flit_cycles,128
orizaba,cell_area_um2,902430
orizaba,core_area_um2,2.82754e+06
orizaba,die_area_um2,5.86124e+06
orizaba,excepted_endpoints,4150
orizaba,exceptions,9
orizaba,hold_slack_ns,-2.44734
orizaba,max_delays_ns,7.5
orizaba,period_ns,7.5
orizaba,power_mw,111.318
orizaba,setup_slack_ns,-3.96283
orizaba,synth_cells,46924
orizaba,timed_endpoints,48023
orizaba,wire_length_um,4.61985e+06
