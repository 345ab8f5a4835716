name,figure,value
smu_engine,bench_row_cycles,2049
smu_engine,bench_row_cycles_256,129
smu_engine,bench_row_cycles_32,59
smu_engine,cell_area_um2,5272.23
smu_engine,core_area_um2,12578.5
smu_engine,die_area_um2,13078.3
smu_engine,excepted_endpoints,0
smu_engine,exceptions,2
smu_engine,hold_slack_ns,0.00956
smu_engine,period_ns,0.909
smu_engine,power_mw,64.7892
smu_engine,setup_slack_ns,0.019449
smu_engine,synth_cells,33630
smu_engine,timed_endpoints,19238
smu_engine,wire_length_um,159207
smu_engine-b,bench_row_cycles,2049
smu_engine-b,bench_row_cycles_256,129
smu_engine-b,bench_row_cycles_32,59
smu_engine-b,cell_area_um2,5272.23
smu_engine-b,core_area_um2,12578.5
smu_engine-b,die_area_um2,13078.3
smu_engine-b,excepted_endpoints,0
smu_engine-b,exceptions,2
smu_engine-b,hold_slack_ns,0.009561
smu_engine-b,period_ns,0.909
smu_engine-b,power_mw,64.7913
smu_engine-b,setup_slack_ns,0.019442
smu_engine-b,synth_cells,33450
smu_engine-b,timed_endpoints,19242
smu_engine-b,wire_length_um,159824
smu_engine_1200,bench_row_cycles,2049
smu_engine_1200,bench_row_cycles_256,129
smu_engine_1200,bench_row_cycles_32,59
smu_engine_1200,cell_area_um2,5273.59
smu_engine_1200,core_area_um2,12578.5
smu_engine_1200,die_area_um2,13078.3
smu_engine_1200,excepted_endpoints,0
smu_engine_1200,exceptions,2
smu_engine_1200,hold_slack_ns,0.002128
smu_engine_1200,period_ns,0.833
smu_engine_1200,power_mw,71.1347
smu_engine_1200,setup_slack_ns,0.024208
smu_engine_1200,synth_cells,33252
smu_engine_1200,timed_endpoints,19078
smu_engine_1200,wire_length_um,164048
smu_top,bench_row_cycles,2049
smu_top,bench_row_cycles_256,129
smu_top,bench_row_cycles_32,59
smu_top,cell_area_um2,4023.18
smu_top,core_area_um2,73238.3
smu_top,die_area_um2,74494.5
smu_top,excepted_endpoints,672
smu_top,exceptions,18
smu_top,hold_slack_ns,0.010012
smu_top,max_delays_ns,0.909
smu_top,period_ns,0.909
smu_top,power_mw,314.257
smu_top,setup_slack_ns,0.025483
smu_top,synth_cells,23075
smu_top,timed_endpoints,17240
smu_top,wire_length_um,330054
smu_top-b,bench_row_cycles,2049
smu_top-b,bench_row_cycles_256,129
smu_top-b,bench_row_cycles_32,59
smu_top-b,cell_area_um2,3933.28
smu_top-b,core_area_um2,73238.3
smu_top-b,die_area_um2,74494.5
smu_top-b,excepted_endpoints,672
smu_top-b,exceptions,18
smu_top-b,hold_slack_ns,0.006124
smu_top-b,max_delays_ns,0.909
smu_top-b,period_ns,0.909
smu_top-b,power_mw,314.376
smu_top-b,setup_slack_ns,0.011191
smu_top-b,synth_cells,23049
smu_top-b,timed_endpoints,17224
smu_top-b,wire_length_um,326976
smu_top_1200,bench_row_cycles,2049
smu_top_1200,bench_row_cycles_256,129
smu_top_1200,bench_row_cycles_32,59
smu_top_1200,cell_area_um2,4385.01
smu_top_1200,core_area_um2,73238.3
smu_top_1200,die_area_um2,74494.5
smu_top_1200,excepted_endpoints,672
smu_top_1200,exceptions,18
smu_top_1200,hold_slack_ns,0.002278
smu_top_1200,max_delays_ns,0.833
smu_top_1200,period_ns,0.833
smu_top_1200,power_mw,347.648
smu_top_1200,setup_slack_ns,0.00656
smu_top_1200,synth_cells,23075
smu_top_1200,timed_endpoints,17248
smu_top_1200,wire_length_um,347607
