name,figure,value
frc,bench_capture_dropped_samples,0
frc,bench_cycles,482110
frc,bench_output_pixels_per_cycle,1
frc,bench_workload_start_ns,2.71581e+06
frc,cell_area_um2,962800
frc,core_area_um2,4.80951e+06
frc,die_area_um2,4.91112e+06
frc,excepted_endpoints,2150
frc,exceptions,20
frc,hold_slack_ns,0.023479
frc,max_delays_ns,7.22
frc,period_ns,7.5
frc,power_mw,42.5076
frc,setup_slack_ns,1.18932
frc,synth_cells,40170
frc,timed_endpoints,44472
frc,wire_length_um,3.76217e+06
frc_raised,bench_capture_dropped_samples,0
frc_raised,bench_cycles,482110
frc_raised,bench_output_pixels_per_cycle,1
frc_raised,bench_workload_start_ns,2.71581e+06
frc_raised,cell_area_um2,962844
frc_raised,core_area_um2,4.80951e+06
frc_raised,die_area_um2,4.91112e+06
frc_raised,excepted_endpoints,2150
frc_raised,exceptions,20
frc_raised,hold_slack_ns,0.076327
frc_raised,max_delays_ns,7.22
frc_raised,period_ns,7.22
frc_raised,power_mw,43.5547
frc_raised,setup_slack_ns,0.909322
frc_raised,synth_cells,40170
frc_raised,timed_endpoints,44472
frc_raised,wire_length_um,3.76221e+06
