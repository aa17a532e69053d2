name,figure,value
sgu_slice,bench_activations_per_cycle,8
sgu_slice,bench_latency_cycles,12
sgu_slice,bench_random_rate,7.85
sgu_slice,bench_window_end_ns,4522.1
sgu_slice,bench_window_start_ns,1858.1
sgu_slice,cell_area_um2,5884.15
sgu_slice,core_area_um2,18193.6
sgu_slice,die_area_um2,18781
sgu_slice,excepted_endpoints,392
sgu_slice,exceptions,6
sgu_slice,hold_slack_ns,0.006209
sgu_slice,max_delays_ns,0.88889
sgu_slice,period_ns,0.88889
sgu_slice,power_mw,71.8644
sgu_slice,setup_slack_ns,0.004492
sgu_slice,synth_cells,45361
sgu_slice,timed_endpoints,21568
sgu_slice,wire_length_um,335064
