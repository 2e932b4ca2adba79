name,figure,value
ddu,bench_cycles_per_divide,10
ddu,bench_latency_cycles,37
ddu,cell_area_um2,8654.45
ddu,core_area_um2,31290
ddu,die_area_um2,32838.2
ddu,excepted_endpoints,12
ddu,exceptions,12
ddu,hold_slack_ns,0.004201
ddu,max_delays_ns,3.75
ddu,period_ns,1.25
ddu,power_mw,80.5185
ddu,setup_slack_ns,0.006187
ddu,synth_cells,62030
ddu,timed_endpoints,21585
ddu,wire_length_um,468173
