name,figure,value
sched,bench_cycles_per_point,8
sched,cell_area_um2,715608
sched,core_area_um2,2.16873e+06
sched,die_area_um2,2.2333e+06
sched,excepted_endpoints,12502
sched,exceptions,25
sched,hold_slack_ns,0.034731
sched,max_delays_ns,7.142
sched,period_ns,7.142
sched,power_mw,24.899
sched,setup_slack_ns,0.311498
sched,synth_cells,34553
sched,timed_endpoints,29332
sched,wire_length_um,2.71743e+06
