name,figure,value
erinite,bench_coded_gpixel_per_s,9.87
erinite,bench_header_latency_cycles,12
erinite,bench_noise_coded_gpixel_per_s,9.87
erinite,cell_area_um2,19752.3
erinite,core_area_um2,48370.6
erinite,die_area_um2,50409.5
erinite,excepted_endpoints,564
erinite,exceptions,25
erinite,hold_slack_ns,0.012288
erinite,max_delays_ns,10.709
erinite,multicycles,3
erinite,period_ns,0.709
erinite,power_mw,441.16
erinite,setup_slack_ns,0.017958
erinite,synth_cells,95006
erinite,timed_endpoints,227969
erinite,wire_length_um,1.02458e+06
erinite_eco,bench_coded_gpixel_per_s,9.87
erinite_eco,bench_header_latency_cycles,12
erinite_eco,bench_noise_coded_gpixel_per_s,9.87
erinite_eco,cell_area_um2,19773.2
erinite_eco,core_area_um2,48370.6
erinite_eco,die_area_um2,50409.5
erinite_eco,excepted_endpoints,564
erinite_eco,exceptions,25
erinite_eco,hold_slack_ns,0.011666
erinite_eco,max_delays_ns,10.709
erinite_eco,multicycles,3
erinite_eco,period_ns,0.709
erinite_eco,power_mw,440.511
erinite_eco,setup_slack_ns,0.023661
erinite_eco,synth_cells,95032
erinite_eco,timed_endpoints,227916
erinite_eco,wire_length_um,1.01185e+06
