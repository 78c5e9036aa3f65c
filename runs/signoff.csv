name,figure,value
fdc,bench_latency_cycles,640
fdc,bench_output_high_water,78
fdc,bench_throughput_samples_per_cycle,1
fdc,bench_window_high_water,121
fdc,cell_area_um2,13667.2
fdc,core_area_um2,69873.3
fdc,die_area_um2,73348.9
fdc,excepted_endpoints,304
fdc,exceptions,12
fdc,hold_slack_ns,0.007635
fdc,max_delays_ns,10.714
fdc,period_ns,0.714
fdc,power_mw,229.882
fdc,setup_slack_ns,0.055437
fdc,synth_cells,77165
fdc,timed_endpoints,66938
fdc,wire_length_um,614775
