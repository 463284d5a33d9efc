name,figure,value
frc,bench_capture_dropped_samples,0
frc,bench_cycles,340108
frc,bench_output_pixels_per_cycle,1
frc,bench_workload_backlog_words,238
frc,bench_workload_cap_clk_ns,12.12
frc,bench_workload_end_ns,2.55081e+06
frc,bench_workload_start_ns,1.35084e+06
frc,bench_workload_write_stall_cycles,369
frc,cell_area_um2,996332
frc,core_area_um2,4.80951e+06
frc,die_area_um2,4.91112e+06
frc,excepted_endpoints,2174
frc,exceptions,20
frc,hold_slack_ns,0.077339
frc,max_delays_ns,7.22
frc,period_ns,7.5
frc,power_mw,21.5571
frc,setup_slack_ns,0.56186
frc,synth_cells,40430
frc,timed_endpoints,45667
frc,wire_length_um,3.93382e+06
frc_raised,bench_capture_dropped_samples,0
frc_raised,bench_cycles,340108
frc_raised,bench_output_pixels_per_cycle,1
frc_raised,bench_workload_backlog_words,238
frc_raised,bench_workload_cap_clk_ns,12.12
frc_raised,bench_workload_end_ns,2.55081e+06
frc_raised,bench_workload_start_ns,1.35084e+06
frc_raised,bench_workload_write_stall_cycles,369
frc_raised,cell_area_um2,1.00035e+06
frc_raised,core_area_um2,4.80951e+06
frc_raised,die_area_um2,4.91112e+06
frc_raised,excepted_endpoints,2174
frc_raised,exceptions,20
frc_raised,hold_slack_ns,0.077304
frc_raised,max_delays_ns,7.22
frc_raised,period_ns,7.22
frc_raised,power_mw,21.2986
frc_raised,setup_slack_ns,0.42594
frc_raised,synth_cells,40430
frc_raised,timed_endpoints,45667
frc_raised,wire_length_um,3.94278e+06
