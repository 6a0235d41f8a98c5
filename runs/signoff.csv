name,figure,value
erinite,bench_coded_gpixel_per_s,9.87
erinite,bench_header_latency_cycles,12
erinite,bench_noise_coded_gpixel_per_s,9.87
erinite,cell_area_um2,19437.6
erinite,core_area_um2,48370.6
erinite,die_area_um2,50409.5
erinite,excepted_endpoints,528
erinite,exceptions,22
erinite,hold_slack_ns,0.008765
erinite,max_delays_ns,0.709
erinite,period_ns,0.709
erinite,power_mw,440.912
erinite,setup_slack_ns,0.017061
erinite,synth_cells,95111
erinite,timed_endpoints,197748
erinite,wire_length_um,1.01879e+06
