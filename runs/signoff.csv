name,figure,value
courser_fft,bench_cycles_per_pixel,1024
courser_fft,bench_latency_cycles,2564
courser_fft,cell_area_um2,15746.5
courser_fft,core_area_um2,41654.5
courser_fft,die_area_um2,43898.6
courser_fft,excepted_endpoints,1184
courser_fft,exceptions,18
courser_fft,hold_slack_ns,0.004237
courser_fft,max_delays_ns,0.833
courser_fft,period_ns,0.83333
courser_fft,power_mw,130.582
courser_fft,setup_slack_ns,0.015033
courser_fft,synth_cells,99523
courser_fft,timed_endpoints,103589
courser_fft,wire_length_um,579216
