name,figure,value
calw_me,bench_cycles_per_vector,45.2
calw_me,cell_area_um2,921392
calw_me,core_area_um2,5.14382e+06
calw_me,die_area_um2,5.18688e+06
calw_me,excepted_endpoints,1026
calw_me,exceptions,16
calw_me,hold_slack_ns,0.051223
calw_me,max_delays_ns,9.433
calw_me,period_ns,9.433
calw_me,power_mw,40.1441
calw_me,setup_slack_ns,0.39839
calw_me,synth_cells,34105
calw_me,timed_endpoints,33544
calw_me,wire_length_um,3.07435e+06
