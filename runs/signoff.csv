name,figure,value
pvd,bench_cycles,3961
pvd,bench_mvectors_per_s,80
pvd,bench_start_latency_cycles,4
pvd,cell_area_um2,1.02698e+06
pvd,core_area_um2,5.00167e+06
pvd,die_area_um2,5.09946e+06
pvd,excepted_endpoints,530
pvd,exceptions,17
pvd,hold_slack_ns,0.054454
pvd,max_delays_ns,8
pvd,period_ns,12.5
pvd,power_mw,180.9
pvd,setup_slack_ns,-1.28002
pvd,synth_cells,52537
pvd,timed_endpoints,80921
pvd,wire_length_um,6.0503e+06
