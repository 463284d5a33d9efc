name,figure,value
frc,bench_capture_dropped_samples,0
frc,bench_cycles,482110
frc,bench_output_pixels_per_cycle,1
frc,bench_workload_start_ns,2.71581e+06
frc,cell_area_um2,961456
frc,core_area_um2,4.80951e+06
frc,die_area_um2,4.91112e+06
frc,excepted_endpoints,2184
frc,exceptions,20
frc,hold_slack_ns,0.006968
frc,max_delays_ns,7.22
frc,period_ns,7.5
frc,power_mw,42.8044
frc,setup_slack_ns,1.1319
frc,synth_cells,39805
frc,timed_endpoints,44646
frc,wire_length_um,3.64532e+06
