name,figure,value
frc,bench_capture_dropped_samples,0
frc,bench_cycles,482110
frc,bench_output_pixels_per_cycle,1
frc,bench_workload_start_ns,2.71581e+06
frc,cell_area_um2,958665
frc,core_area_um2,4.80951e+06
frc,die_area_um2,4.91112e+06
frc,excepted_endpoints,2146
frc,exceptions,20
frc,hold_slack_ns,0.056461
frc,max_delays_ns,7.22
frc,period_ns,7.5
frc,power_mw,41.3878
frc,setup_slack_ns,0.696132
frc,synth_cells,39889
frc,timed_endpoints,44420
frc,wire_length_um,3.62112e+06
frc_raised,bench_capture_dropped_samples,0
frc_raised,bench_cycles,482110
frc_raised,bench_output_pixels_per_cycle,1
frc_raised,bench_workload_start_ns,2.71581e+06
frc_raised,cell_area_um2,958978
frc_raised,core_area_um2,4.80951e+06
frc_raised,die_area_um2,4.91112e+06
frc_raised,excepted_endpoints,2146
frc_raised,exceptions,20
frc_raised,hold_slack_ns,0.057397
frc_raised,max_delays_ns,7.22
frc_raised,period_ns,7.22
frc_raised,power_mw,42.4034
frc_raised,setup_slack_ns,0.918195
frc_raised,synth_cells,39889
frc_raised,timed_endpoints,44420
frc_raised,wire_length_um,3.62191e+06
