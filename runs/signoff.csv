name,figure,value
fdc,bench_latency_cycles,640
fdc,bench_output_high_water,78
fdc,bench_power_window_end_ns,99112.7
fdc,bench_power_window_start_ns,96188.2
fdc,bench_throughput_samples_per_cycle,1
fdc,bench_window_high_water,121
fdc,cell_area_um2,13860.2
fdc,core_area_um2,69873.3
fdc,die_area_um2,73348.9
fdc,excepted_endpoints,304
fdc,exceptions,12
fdc,hold_slack_ns,0.00321
fdc,max_delays_ns,10.714
fdc,period_ns,0.714
fdc,power_mw,262.597
fdc,setup_slack_ns,0.055644
fdc,synth_cells,77277
fdc,timed_endpoints,66938
fdc,wire_length_um,616721
fdc_1600,bench_latency_cycles,640
fdc_1600,bench_output_high_water,78
fdc_1600,bench_power_window_end_ns,97984
fdc_1600,bench_power_window_start_ns,95424
fdc_1600,bench_throughput_samples_per_cycle,1
fdc_1600,bench_window_high_water,121
fdc_1600,cell_area_um2,14700.2
fdc_1600,core_area_um2,69873.3
fdc_1600,die_area_um2,73348.9
fdc_1600,excepted_endpoints,304
fdc_1600,exceptions,12
fdc_1600,hold_slack_ns,0.007198
fdc_1600,max_delays_ns,10.625
fdc_1600,period_ns,0.625
fdc_1600,power_mw,305.05
fdc_1600,setup_slack_ns,0.01279
fdc_1600,synth_cells,78131
fdc_1600,timed_endpoints,66938
fdc_1600,wire_length_um,627931
fdc_base,bench_latency_cycles,640
fdc_base,bench_output_high_water,78
fdc_base,bench_power_window_end_ns,99112.7
fdc_base,bench_power_window_start_ns,96188.2
fdc_base,bench_throughput_samples_per_cycle,1
fdc_base,bench_window_high_water,121
fdc_base,cell_area_um2,13860.2
fdc_base,core_area_um2,69873.3
fdc_base,die_area_um2,73348.9
fdc_base,excepted_endpoints,304
fdc_base,exceptions,12
fdc_base,hold_slack_ns,0.003153
fdc_base,max_delays_ns,10.714
fdc_base,period_ns,0.714
fdc_base,power_mw,262.515
fdc_base,setup_slack_ns,0.055786
fdc_base,synth_cells,77165
fdc_base,timed_endpoints,66938
fdc_base,wire_length_um,614814
fdc_compact,bench_latency_cycles,640
fdc_compact,bench_output_high_water,78
fdc_compact,bench_power_window_end_ns,99112.7
fdc_compact,bench_power_window_start_ns,96188.2
fdc_compact,bench_throughput_samples_per_cycle,1
fdc_compact,bench_window_high_water,121
fdc_compact,cell_area_um2,13965.6
fdc_compact,core_area_um2,61984.4
fdc_compact,die_area_um2,65260.5
fdc_compact,excepted_endpoints,304
fdc_compact,exceptions,12
fdc_compact,hold_slack_ns,0.011724
fdc_compact,max_delays_ns,10.714
fdc_compact,period_ns,0.714
fdc_compact,power_mw,226.135
fdc_compact,setup_slack_ns,0.044975
fdc_compact,synth_cells,77315
fdc_compact,timed_endpoints,66978
fdc_compact,wire_length_um,683530
fdc_lp,bench_latency_cycles,640
fdc_lp,bench_output_high_water,78
fdc_lp,bench_power_window_end_ns,99112.7
fdc_lp,bench_power_window_start_ns,96188.2
fdc_lp,bench_throughput_samples_per_cycle,1
fdc_lp,bench_window_high_water,121
fdc_lp,cell_area_um2,13690.4
fdc_lp,core_area_um2,69873.3
fdc_lp,die_area_um2,73348.9
fdc_lp,excepted_endpoints,304
fdc_lp,exceptions,12
fdc_lp,hold_slack_ns,0.012782
fdc_lp,max_delays_ns,10.714
fdc_lp,period_ns,0.714
fdc_lp,power_mw,223.315
fdc_lp,setup_slack_ns,0.053386
fdc_lp,synth_cells,77315
fdc_lp,timed_endpoints,66978
fdc_lp,wire_length_um,622317
fdc_p8,bench_latency_cycles,640
fdc_p8,bench_output_high_water,78
fdc_p8,bench_power_window_end_ns,106875
fdc_p8,bench_power_window_start_ns,103951
fdc_p8,bench_throughput_samples_per_cycle,1
fdc_p8,bench_window_high_water,121
fdc_p8,cell_area_um2,15418.2
fdc_p8,core_area_um2,80932.3
fdc_p8,die_area_um2,84669.4
fdc_p8,excepted_endpoints,304
fdc_p8,exceptions,12
fdc_p8,hold_slack_ns,0.00803
fdc_p8,max_delays_ns,10.714
fdc_p8,period_ns,0.714
fdc_p8,power_mw,298.204
fdc_p8,setup_slack_ns,0.029742
fdc_p8,synth_cells,85799
fdc_p8,timed_endpoints,73930
fdc_p8,wire_length_um,755299
