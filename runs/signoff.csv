name,figure,value
orizaba,bench_peak_end_ns,364927
orizaba,bench_peak_start_ns,264127
orizaba,bench_rx_flit_cycles,128
orizaba,bench_scrub_pass_cycles,5457
orizaba,bench_throughput_end_ns,232117
orizaba,bench_throughput_start_ns,23617
orizaba,bench_tx_flit_cycles,128
orizaba,cell_area_um2,953050
orizaba,core_area_um2,2.81958e+06
orizaba,die_area_um2,5.8564e+06
orizaba,excepted_endpoints,4186
orizaba,exceptions,9
orizaba,hold_slack_ns,0.070233
orizaba,max_delays_ns,7.5
orizaba,period_ns,7.5
orizaba,power_mw,111.518
orizaba,setup_slack_ns,0.285289
orizaba,synth_cells,47349
orizaba,timed_endpoints,48393
orizaba,wire_length_um,4.0986e+06
