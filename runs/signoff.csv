name,figure,value
bodhran_mow-base,bench_cycles_per_meshlet,97
bodhran_mow-base,bench_mixed_cycles_per_meshlet,66
bodhran_mow-base,bench_slots_full_cycles_per_meshlet,109
bodhran_mow-base,cell_area_um2,15452.5
bodhran_mow-base,core_area_um2,37826.7
bodhran_mow-base,die_area_um2,38966.1
bodhran_mow-base,excepted_endpoints,318
bodhran_mow-base,exceptions,21
bodhran_mow-base,hold_slack_ns,0.004961
bodhran_mow-base,max_delays_ns,0.943
bodhran_mow-base,period_ns,0.943
bodhran_mow-base,power_mw,85.3884
bodhran_mow-base,setup_slack_ns,0.006018
bodhran_mow-base,synth_cells,84373
bodhran_mow-base,timed_endpoints,91057
bodhran_mow-base,wire_length_um,1.03685e+06
bodhran_mow-eco,bench_cycles_per_meshlet,97
bodhran_mow-eco,bench_mixed_cycles_per_meshlet,66
bodhran_mow-eco,bench_slots_full_cycles_per_meshlet,109
bodhran_mow-eco,cell_area_um2,15562.3
bodhran_mow-eco,core_area_um2,37826.7
bodhran_mow-eco,die_area_um2,38966.1
bodhran_mow-eco,excepted_endpoints,318
bodhran_mow-eco,exceptions,21
bodhran_mow-eco,hold_slack_ns,0.002926
bodhran_mow-eco,max_delays_ns,0.943
bodhran_mow-eco,period_ns,0.943
bodhran_mow-eco,power_mw,85.4508
bodhran_mow-eco,setup_slack_ns,0.006953
bodhran_mow-eco,synth_cells,84373
bodhran_mow-eco,timed_endpoints,91057
bodhran_mow-eco,wire_length_um,1.04356e+06
