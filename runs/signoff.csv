name,figure,value
erinite,bench_coded_gpixel_per_s,9.87
erinite,bench_header_latency_cycles,12
erinite,bench_noise_coded_gpixel_per_s,9.87
erinite,cell_area_um2,19447.4
erinite,core_area_um2,48370.6
erinite,die_area_um2,50409.5
erinite,excepted_endpoints,564
erinite,exceptions,25
erinite,hold_slack_ns,0.012124
erinite,max_delays_ns,10.709
erinite,multicycles,3
erinite,period_ns,0.709
erinite,power_mw,439.69
erinite,setup_slack_ns,0.019353
erinite,synth_cells,95111
erinite,timed_endpoints,227892
erinite,wire_length_um,1.01765e+06
