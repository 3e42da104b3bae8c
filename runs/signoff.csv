name,figure,value
dsc_engine,bench_dense_row_cycles,2049
dsc_engine,bench_sparse_row_cycles,1025
dsc_engine,cell_area_um2,9755.61
dsc_engine,core_area_um2,27032
dsc_engine,die_area_um2,28483.5
dsc_engine,excepted_endpoints,1608
dsc_engine,exceptions,12
dsc_engine,hold_slack_ns,0.005833
dsc_engine,max_delays_ns,0.943
dsc_engine,period_ns,0.943
dsc_engine,power_mw,51.7106
dsc_engine,setup_slack_ns,0.013562
dsc_engine,synth_cells,50879
dsc_engine,timed_endpoints,67173
dsc_engine,wire_length_um,359245
dsc_engine_1200,bench_dense_row_cycles,2049
dsc_engine_1200,bench_sparse_row_cycles,1025
dsc_engine_1200,cell_area_um2,10026.4
dsc_engine_1200,core_area_um2,27032
dsc_engine_1200,die_area_um2,28483.5
dsc_engine_1200,excepted_endpoints,1610
dsc_engine_1200,exceptions,12
dsc_engine_1200,hold_slack_ns,0.007234
dsc_engine_1200,max_delays_ns,0.833
dsc_engine_1200,period_ns,0.833
dsc_engine_1200,power_mw,31.1372
dsc_engine_1200,setup_slack_ns,0.012297
dsc_engine_1200,synth_cells,54719
dsc_engine_1200,timed_endpoints,67113
dsc_engine_1200,wire_length_um,378824
dsc_engine_1200_eco2,bench_dense_row_cycles,2049
dsc_engine_1200_eco2,bench_sparse_row_cycles,1025
dsc_engine_1200_eco2,cell_area_um2,10027.7
dsc_engine_1200_eco2,core_area_um2,27032
dsc_engine_1200_eco2,die_area_um2,28483.5
dsc_engine_1200_eco2,excepted_endpoints,1610
dsc_engine_1200_eco2,exceptions,12
dsc_engine_1200_eco2,hold_slack_ns,0.007234
dsc_engine_1200_eco2,max_delays_ns,0.833
dsc_engine_1200_eco2,period_ns,0.833
dsc_engine_1200_eco2,power_mw,31.1374
dsc_engine_1200_eco2,setup_slack_ns,0.00949
dsc_engine_1200_eco2,synth_cells,54727
dsc_engine_1200_eco2,timed_endpoints,67113
dsc_engine_1200_eco2,wire_length_um,379104
dsc_engine_compact,bench_dense_row_cycles,2049
dsc_engine_compact,bench_sparse_row_cycles,1025
dsc_engine_compact,cell_area_um2,9647.57
dsc_engine_compact,core_area_um2,24186.5
dsc_engine_compact,die_area_um2,25548.8
dsc_engine_compact,excepted_endpoints,1632
dsc_engine_compact,exceptions,12
dsc_engine_compact,hold_slack_ns,0.006197
dsc_engine_compact,max_delays_ns,0.943
dsc_engine_compact,period_ns,0.943
dsc_engine_compact,power_mw,29.4085
dsc_engine_compact,setup_slack_ns,0.013348
dsc_engine_compact,synth_cells,49441
dsc_engine_compact,timed_endpoints,67044
dsc_engine_compact,wire_length_um,358981
dsc_engine_eco1,bench_dense_row_cycles,2049
dsc_engine_eco1,bench_sparse_row_cycles,1025
dsc_engine_eco1,cell_area_um2,9760.95
dsc_engine_eco1,core_area_um2,27032
dsc_engine_eco1,die_area_um2,28483.5
dsc_engine_eco1,excepted_endpoints,1608
dsc_engine_eco1,exceptions,12
dsc_engine_eco1,hold_slack_ns,0.004761
dsc_engine_eco1,max_delays_ns,0.943
dsc_engine_eco1,period_ns,0.943
dsc_engine_eco1,power_mw,29.5081
dsc_engine_eco1,setup_slack_ns,0.012275
dsc_engine_eco1,synth_cells,49766
dsc_engine_eco1,timed_endpoints,67191
dsc_engine_eco1,wire_length_um,359775
dsc_engine_eco2,bench_dense_row_cycles,2049
dsc_engine_eco2,bench_sparse_row_cycles,1025
dsc_engine_eco2,cell_area_um2,9762.29
dsc_engine_eco2,core_area_um2,27032
dsc_engine_eco2,die_area_um2,28483.5
dsc_engine_eco2,excepted_endpoints,1608
dsc_engine_eco2,exceptions,12
dsc_engine_eco2,hold_slack_ns,0.004711
dsc_engine_eco2,max_delays_ns,0.943
dsc_engine_eco2,period_ns,0.943
dsc_engine_eco2,power_mw,29.5086
dsc_engine_eco2,setup_slack_ns,0.012384
dsc_engine_eco2,synth_cells,49777
dsc_engine_eco2,timed_endpoints,67191
dsc_engine_eco2,wire_length_um,359970
