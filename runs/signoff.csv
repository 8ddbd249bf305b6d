name,figure,value
demod_lane,bench_carrier_loop_edges_max,9
demod_lane,bench_cycles,21815
demod_lane,bench_msym_per_s,500.05
demod_lane,bench_peak_full_run_cycles,10
demod_lane,bench_peak_symbols_per_cycle,4
demod_lane,bench_step_port_to_port_cycles,49
demod_lane,bench_symbols_per_cycle,3.6372
demod_lane,bench_tim_integ_highest,9822
demod_lane,bench_tim_integ_lowest,-9830
demod_lane,bench_timing_loop_edges_least,10
demod_lane,bench_timing_loop_edges_max,10
demod_lane,bench_window_cycles,18334
demod_lane,bench_window_end_ns,144952
demod_lane,bench_window_start_ns,11615
demod_lane,cell_area_um2,509491
demod_lane,core_area_um2,875644
demod_lane,die_area_um2,875644
demod_lane,excepted_endpoints,110
demod_lane,exceptions,9
demod_lane,hold_slack_ns,0.082492
demod_lane,max_delays_ns,47.2727
demod_lane,period_ns,7.2727
demod_lane,power_mw,49.9596
demod_lane,setup_slack_ns,0.158664
demod_lane,synth_cells,34488
demod_lane,timed_endpoints,9761
demod_lane,wire_length_um,1.6366e+06
demod_top,bench_carrier_loop_edges_max,9
demod_top,bench_cycles,21815
demod_top,bench_msym_per_s,500.05
demod_top,bench_peak_full_run_cycles,10
demod_top,bench_peak_symbols_per_cycle,4
demod_top,bench_step_port_to_port_cycles,49
demod_top,bench_symbols_per_cycle,3.6372
demod_top,bench_tim_integ_highest,9822
demod_top,bench_tim_integ_lowest,-9830
demod_top,bench_timing_loop_edges_least,10
demod_top,bench_timing_loop_edges_max,10
demod_top,bench_window_cycles,18334
demod_top,bench_window_end_ns,144952
demod_top,bench_window_start_ns,11615
demod_top,cell_area_um2,626407
demod_top,core_area_um2,4.95984e+06
demod_top,die_area_um2,5.39573e+06
demod_top,excepted_endpoints,188
demod_top,exceptions,19
demod_top,hold_slack_ns,0.071114
demod_top,max_delays_ns,47.2727
demod_top,period_ns,7.2727
demod_top,power_mw,311.314
demod_top,setup_slack_ns,-0.495943
demod_top,synth_cells,36330
demod_top,timed_endpoints,21127
demod_top,wire_length_um,4.32046e+06
