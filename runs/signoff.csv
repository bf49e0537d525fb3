name,figure,value
tayra_cdu,bench_peak_end_ns,562774
tayra_cdu,bench_peak_start_ns,67998.8
tayra_cdu,bench_peak_step_cycles,65970
tayra_cdu,bench_uneven_step_cycles,66003
tayra_cdu,cell_area_um2,1.95108e+06
tayra_cdu,core_area_um2,7.58882e+06
tayra_cdu,die_area_um2,7.71586e+06
tayra_cdu,excepted_endpoints,852
tayra_cdu,exceptions,14
tayra_cdu,hold_slack_ns,0.009406
tayra_cdu,max_delays_ns,7.5
tayra_cdu,period_ns,7.5
tayra_cdu,power_mw,170.226
tayra_cdu,setup_slack_ns,0.278106
tayra_cdu,synth_cells,176505
tayra_cdu,timed_endpoints,179686
tayra_cdu,wire_length_um,7.08953e+06
