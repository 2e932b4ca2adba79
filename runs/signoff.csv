name,figure,value
ddu,bench_cycles_per_divide,10
ddu,bench_latency_cycles,37
ddu,cell_area_um2,8371.59
ddu,core_area_um2,31290
ddu,die_area_um2,32838.2
ddu,excepted_endpoints,12
ddu,exceptions,12
ddu,hold_slack_ns,0.004538
ddu,max_delays_ns,3.75
ddu,period_ns,1.25
ddu,power_mw,81.3996
ddu,setup_slack_ns,0.147785
ddu,synth_cells,62059
ddu,timed_endpoints,21586
ddu,wire_length_um,462700
ddu_900,bench_cycles_per_divide,10
ddu_900,bench_latency_cycles,37
ddu_900,cell_area_um2,8371.59
ddu_900,core_area_um2,31290
ddu_900,die_area_um2,32838.2
ddu_900,excepted_endpoints,12
ddu_900,exceptions,12
ddu_900,hold_slack_ns,0.004538
ddu_900,max_delays_ns,3.333
ddu_900,period_ns,1.111
ddu_900,power_mw,91.2697
ddu_900,setup_slack_ns,0.008785
ddu_900,synth_cells,62059
ddu_900,timed_endpoints,21586
ddu_900,wire_length_um,462700
ddu_900_revb,bench_cycles_per_divide,10
ddu_900_revb,bench_latency_cycles,37
ddu_900_revb,cell_area_um2,8371.59
ddu_900_revb,core_area_um2,31290
ddu_900_revb,die_area_um2,32838.2
ddu_900_revb,excepted_endpoints,12
ddu_900_revb,exceptions,12
ddu_900_revb,hold_slack_ns,0.003736
ddu_900_revb,max_delays_ns,3.333
ddu_900_revb,period_ns,1.111
ddu_900_revb,power_mw,91.2749
ddu_900_revb,setup_slack_ns,0.008856
ddu_900_revb,synth_cells,62100
ddu_900_revb,timed_endpoints,21590
ddu_900_revb,wire_length_um,462958
ddu_revb,bench_cycles_per_divide,10
ddu_revb,bench_latency_cycles,37
ddu_revb,cell_area_um2,8371.59
ddu_revb,core_area_um2,31290
ddu_revb,die_area_um2,32838.2
ddu_revb,excepted_endpoints,12
ddu_revb,exceptions,12
ddu_revb,hold_slack_ns,0.003736
ddu_revb,max_delays_ns,3.75
ddu_revb,period_ns,1.25
ddu_revb,power_mw,81.4043
ddu_revb,setup_slack_ns,0.147856
ddu_revb,synth_cells,62100
ddu_revb,timed_endpoints,21590
ddu_revb,wire_length_um,462958
