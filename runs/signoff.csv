name,figure,value
frc,bench_capture_dropped_samples,0
frc,bench_cycles,380110
frc,bench_output_pixels_per_cycle,1
frc,bench_workload_backlog_words,238
frc,bench_workload_cap_clk_ns,12.12
frc,bench_workload_end_ns,2.85083e+06
frc,bench_workload_start_ns,1.65082e+06
frc,bench_workload_write_stall_cycles,367
frc,cell_area_um2,987765
frc,core_area_um2,4.80951e+06
frc,die_area_um2,4.91112e+06
frc,excepted_endpoints,2174
frc,exceptions,20
frc,hold_slack_ns,0.060549
frc,max_delays_ns,7.22
frc,period_ns,7.5
frc,power_mw,20.2189
frc,setup_slack_ns,1.04425
frc,synth_cells,40404
frc,timed_endpoints,45709
frc,wire_length_um,3.72986e+06
frc_fast,bench_capture_dropped_samples,0
frc_fast,bench_cycles,380110
frc_fast,bench_output_pixels_per_cycle,1
frc_fast,bench_workload_backlog_words,238
frc_fast,bench_workload_cap_clk_ns,12.12
frc_fast,bench_workload_end_ns,2.85083e+06
frc_fast,bench_workload_start_ns,1.65082e+06
frc_fast,bench_workload_write_stall_cycles,367
frc_fast,cell_area_um2,996924
frc_fast,core_area_um2,4.80951e+06
frc_fast,die_area_um2,4.91112e+06
frc_fast,excepted_endpoints,2174
frc_fast,exceptions,20
frc_fast,hold_slack_ns,0.076826
frc_fast,max_delays_ns,13.954
frc_fast,period_ns,6.734
frc_fast,power_mw,20.9514
frc_fast,setup_slack_ns,0.500627
frc_fast,synth_cells,40404
frc_fast,timed_endpoints,45709
frc_fast,wire_length_um,3.77414e+06
frc_raised,bench_capture_dropped_samples,0
frc_raised,bench_cycles,380110
frc_raised,bench_output_pixels_per_cycle,1
frc_raised,bench_workload_backlog_words,238
frc_raised,bench_workload_cap_clk_ns,12.12
frc_raised,bench_workload_end_ns,2.85083e+06
frc_raised,bench_workload_start_ns,1.65082e+06
frc_raised,bench_workload_write_stall_cycles,367
frc_raised,cell_area_um2,987787
frc_raised,core_area_um2,4.80951e+06
frc_raised,die_area_um2,4.91112e+06
frc_raised,excepted_endpoints,2174
frc_raised,exceptions,20
frc_raised,hold_slack_ns,0.060549
frc_raised,max_delays_ns,7.22
frc_raised,period_ns,7.22
frc_raised,power_mw,19.909
frc_raised,setup_slack_ns,0.764284
frc_raised,synth_cells,40404
frc_raised,timed_endpoints,45709
frc_raised,wire_length_um,3.72992e+06
frc_spares,cell_area_um2,1.0037e+06
frc_spares,core_area_um2,4.80951e+06
frc_spares,die_area_um2,4.91112e+06
frc_spares,excepted_endpoints,2174
frc_spares,exceptions,20
frc_spares,hold_slack_ns,0.077324
frc_spares,max_delays_ns,7.22
frc_spares,period_ns,7.5
frc_spares,power_mw,21.5595
frc_spares,setup_slack_ns,0.560376
frc_spares,synth_cells,40430
frc_spares,timed_endpoints,45667
frc_spares,wire_length_um,3.94058e+06
