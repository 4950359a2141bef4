name,figure,value
ulc_tile,bench_cycles_per_subcarrier,8
ulc_tile,bench_latency_cycles,23
ulc_tile,cell_area_um2,3010.76
ulc_tile,core_area_um2,4826.18
ulc_tile,die_area_um2,5161.99
ulc_tile,excepted_endpoints,0
ulc_tile,exceptions,1
ulc_tile,hold_slack_ns,0.007406
ulc_tile,period_ns,0.943
ulc_tile,power_mw,9.25651
ulc_tile,setup_slack_ns,0.031242
ulc_tile,synth_cells,18295
ulc_tile,timed_endpoints,13407
ulc_tile,wire_length_um,77143.7
ulc_top,bench_cycles_per_subcarrier,8
ulc_top,bench_latency_cycles,23
ulc_top,cell_area_um2,5211.1
ulc_top,core_area_um2,115483
ulc_top,die_area_um2,115704
ulc_top,excepted_endpoints,0
ulc_top,exceptions,1
ulc_top,hold_slack_ns,0.009991
ulc_top,period_ns,0.943
ulc_top,power_mw,176.582
ulc_top,setup_slack_ns,0.075358
ulc_top,synth_cells,23821
ulc_top,timed_endpoints,37935
ulc_top,wire_length_um,484026
