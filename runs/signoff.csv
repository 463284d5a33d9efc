name,figure,value
frc,bench_capture_dropped_samples,0
frc,bench_cycles,482078
frc,bench_output_pixels_per_cycle,1
frc,bench_workload_start_ns,2.7156e+06
frc,cell_area_um2,951695
frc,core_area_um2,4.80951e+06
frc,die_area_um2,4.91112e+06
frc,excepted_endpoints,1032
frc,exceptions,20
frc,hold_slack_ns,0.043393
frc,max_delays_ns,7.22
frc,period_ns,7.5
frc,power_mw,41.3966
frc,setup_slack_ns,0.839667
frc,synth_cells,39785
frc,timed_endpoints,44602
frc,wire_length_um,3.58574e+06
