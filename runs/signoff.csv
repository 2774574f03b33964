name,figure,value
pvd,bench_cycles,3961
pvd,bench_mvectors_per_s,80
pvd,bench_start_latency_cycles,4
pvd,cell_area_um2,787764
pvd,core_area_um2,4.9543e+06
pvd,die_area_um2,5.05162e+06
pvd,excepted_endpoints,514
pvd,exceptions,17
pvd,hold_slack_ns,0.059403
pvd,max_delays_ns,8
pvd,period_ns,12.5
pvd,power_mw,142.217
pvd,setup_slack_ns,0.066444
pvd,synth_cells,44708
pvd,timed_endpoints,58537
pvd,wire_length_um,4.6621e+06
