name,figure,value
calw_me,bench_cycles_per_vector,45.2
calw_me,cell_area_um2,889225
calw_me,core_area_um2,5.14382e+06
calw_me,die_area_um2,5.18688e+06
calw_me,excepted_endpoints,1026
calw_me,exceptions,16
calw_me,hold_slack_ns,0.062542
calw_me,max_delays_ns,9.433
calw_me,period_ns,9.433
calw_me,power_mw,54.8525
calw_me,setup_slack_ns,0.834043
calw_me,synth_cells,32535
calw_me,timed_endpoints,32947
calw_me,wire_length_um,2.89552e+06
calw_me_eco1,bench_cycles_per_vector,45.2
calw_me_eco1,cell_area_um2,899799
calw_me_eco1,core_area_um2,5.14382e+06
calw_me_eco1,die_area_um2,5.18688e+06
calw_me_eco1,excepted_endpoints,1026
calw_me_eco1,exceptions,16
calw_me_eco1,hold_slack_ns,0.062139
calw_me_eco1,max_delays_ns,9.433
calw_me_eco1,period_ns,9.433
calw_me_eco1,power_mw,55.3509
calw_me_eco1,setup_slack_ns,0.143067
calw_me_eco1,synth_cells,33237
calw_me_eco1,timed_endpoints,33147
calw_me_eco1,wire_length_um,3.02835e+06
