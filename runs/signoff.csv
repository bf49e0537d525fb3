name,figure,value
tayra_cdu,bench_peak_end_ns,562774
tayra_cdu,bench_peak_start_ns,67998.8
tayra_cdu,bench_peak_step_cycles,65970
tayra_cdu,bench_uneven_step_cycles,66003
tayra_cdu,cell_area_um2,1.94356e+06
tayra_cdu,core_area_um2,6.86397e+06
tayra_cdu,die_area_um2,6.9806e+06
tayra_cdu,excepted_endpoints,870
tayra_cdu,exceptions,14
tayra_cdu,hold_slack_ns,0.024141
tayra_cdu,max_delays_ns,7.5
tayra_cdu,period_ns,7.5
tayra_cdu,power_mw,170.789
tayra_cdu,setup_slack_ns,-0.269996
tayra_cdu,synth_cells,176505
tayra_cdu,timed_endpoints,179690
tayra_cdu,wire_length_um,7.58583e+06
