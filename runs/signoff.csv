name,figure,value
courser_fft,bench_cycles_per_pixel,1024
courser_fft,bench_latency_cycles,2574
courser_fft,cell_area_um2,15905.7
courser_fft,core_area_um2,41875.2
courser_fft,die_area_um2,44125.2
courser_fft,excepted_endpoints,1202
courser_fft,exceptions,18
courser_fft,hold_slack_ns,0.003553
courser_fft,max_delays_ns,0.833
courser_fft,period_ns,0.83333
courser_fft,power_mw,118.01
courser_fft,setup_slack_ns,0.015473
courser_fft,synth_cells,100089
courser_fft,timed_endpoints,104240
courser_fft,wire_length_um,582346
