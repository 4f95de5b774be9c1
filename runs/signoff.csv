name,figure,value
puli_csa,bench_fire_latency_cycles_beyond_filter,5
puli_csa,bench_records_per_acq_cycle,1
puli_csa,bench_traffic_end_ns,225237
puli_csa,bench_traffic_start_ns,24403.2
puli_csa,cell_area_um2,826506
puli_csa,core_area_um2,7.84313e+06
puli_csa,die_area_um2,7.84313e+06
puli_csa,excepted_endpoints,288
puli_csa,exceptions,25
puli_csa,hold_slack_ns,0.049501
puli_csa,max_delays_ns,28
puli_csa,period_ns,8.333
puli_csa,power_mw,313.43
puli_csa,setup_slack_ns,0.090843
puli_csa,synth_cells,36375
puli_csa,timed_endpoints,29268
puli_csa,wire_length_um,3.6424e+06
puli_csa_eco,bench_fire_latency_cycles_beyond_filter,5
puli_csa_eco,bench_records_per_acq_cycle,1
puli_csa_eco,bench_traffic_end_ns,225237
puli_csa_eco,bench_traffic_start_ns,24403.2
puli_csa_eco,cell_area_um2,802315
puli_csa_eco,core_area_um2,7.84313e+06
puli_csa_eco,die_area_um2,7.84313e+06
puli_csa_eco,excepted_endpoints,264
puli_csa_eco,exceptions,25
puli_csa_eco,hold_slack_ns,0.055413
puli_csa_eco,max_delays_ns,28
puli_csa_eco,period_ns,8.333
puli_csa_eco,power_mw,309.68
puli_csa_eco,setup_slack_ns,0.048679
puli_csa_eco,synth_cells,33933
puli_csa_eco,timed_endpoints,27921
puli_csa_eco,wire_length_um,3.80792e+06
puli_grid,bench_drain_beats_per_core_cycle,1
puli_grid,bench_records_per_core_cycle,1
puli_grid,cell_area_um2,314056
puli_grid,core_area_um2,1.52988e+06
puli_grid,die_area_um2,1.52988e+06
puli_grid,excepted_endpoints,0
puli_grid,exceptions,3
puli_grid,hold_slack_ns,0.026993
puli_grid,period_ns,8.333
puli_grid,power_mw,56.5991
puli_grid,setup_slack_ns,0.02003
puli_grid,synth_cells,13275
puli_grid,timed_endpoints,11145
puli_grid,wire_length_um,1.00084e+06
