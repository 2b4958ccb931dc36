name,figure,value
courser_fft,bench_cycles_per_pixel,1024
courser_fft,bench_latency_cycles,2509
courser_fft,cell_area_um2,15215.9
courser_fft,core_area_um2,40125.6
courser_fft,die_area_um2,42328.9
courser_fft,excepted_endpoints,1184
courser_fft,exceptions,18
courser_fft,hold_slack_ns,0.005037
courser_fft,max_delays_ns,0.833
courser_fft,period_ns,0.83333
courser_fft,power_mw,134.183
courser_fft,setup_slack_ns,0.02099
courser_fft,synth_cells,93444
courser_fft,timed_endpoints,97838
courser_fft,wire_length_um,552262
