name,figure,value
puli_grid,bench_drain_beats_per_core_cycle,1
puli_grid,bench_records_per_core_cycle,1
puli_grid,cell_area_um2,311424
puli_grid,core_area_um2,1.52988e+06
puli_grid,die_area_um2,1.52988e+06
puli_grid,excepted_endpoints,0
puli_grid,exceptions,3
puli_grid,hold_slack_ns,0.041114
puli_grid,period_ns,8.333
puli_grid,power_mw,56.528
puli_grid,setup_slack_ns,0.043055
puli_grid,synth_cells,13275
puli_grid,timed_endpoints,11145
puli_grid,wire_length_um,998832
