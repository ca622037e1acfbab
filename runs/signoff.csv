name,figure,value
sched,bench_cycles_per_point,8
sched,cell_area_um2,728177
sched,core_area_um2,2.16873e+06
sched,die_area_um2,2.2333e+06
sched,excepted_endpoints,12498
sched,exceptions,25
sched,hold_slack_ns,0.074426
sched,max_delays_ns,7.142
sched,period_ns,7.142
sched,power_mw,27.3813
sched,setup_slack_ns,0.156477
sched,synth_cells,34605
sched,timed_endpoints,29326
sched,wire_length_um,2.68353e+06
sched_a1,bench_cycles_per_point,8
sched_a1,cell_area_um2,728177
sched_a1,core_area_um2,2.16873e+06
sched_a1,die_area_um2,2.2333e+06
sched_a1,excepted_endpoints,12512
sched_a1,exceptions,25
sched_a1,hold_slack_ns,0.074426
sched_a1,max_delays_ns,7.142
sched_a1,period_ns,7.142
sched_a1,power_mw,27.3847
sched_a1,setup_slack_ns,0.156477
sched_a1,synth_cells,34467
sched_a1,timed_endpoints,29338
sched_a1,wire_length_um,2.68794e+06
sched_b0,bench_cycles_per_point,8
sched_b0,cell_area_um2,698363
sched_b0,core_area_um2,2.16873e+06
sched_b0,die_area_um2,2.2333e+06
sched_b0,excepted_endpoints,12808
sched_b0,exceptions,25
sched_b0,hold_slack_ns,0.062173
sched_b0,max_delays_ns,7.142
sched_b0,period_ns,7.142
sched_b0,power_mw,19.6762
sched_b0,setup_slack_ns,0.519208
sched_b0,synth_cells,33776
sched_b0,timed_endpoints,29512
sched_b0,wire_length_um,2.71076e+06
sched_c0,bench_cycles_per_point,8
sched_c0,cell_area_um2,729541
sched_c0,core_area_um2,2.16873e+06
sched_c0,die_area_um2,2.2333e+06
sched_c0,excepted_endpoints,12828
sched_c0,exceptions,25
sched_c0,hold_slack_ns,0.082712
sched_c0,max_delays_ns,13.392
sched_c0,period_ns,6.25
sched_c0,power_mw,22.9828
sched_c0,setup_slack_ns,0.238917
sched_c0,synth_cells,36399
sched_c0,timed_endpoints,29577
sched_c0,wire_length_um,2.8156e+06
sched_d0,bench_cycles_per_point,8
sched_d0,cell_area_um2,695356
sched_d0,core_area_um2,1.94819e+06
sched_d0,die_area_um2,2.00941e+06
sched_d0,excepted_endpoints,12736
sched_d0,exceptions,25
sched_d0,hold_slack_ns,0.061575
sched_d0,max_delays_ns,7.142
sched_d0,period_ns,7.142
sched_d0,power_mw,19.5196
sched_d0,setup_slack_ns,0.323515
sched_d0,synth_cells,33776
sched_d0,timed_endpoints,29428
sched_d0,wire_length_um,2.60286e+06
