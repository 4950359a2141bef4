name,figure,value
ulc_tile,bench_cycles_per_subcarrier,8
ulc_tile,bench_latency_cycles,23
ulc_tile,cell_area_um2,3076.85
ulc_tile,core_area_um2,4826.18
ulc_tile,die_area_um2,5161.99
ulc_tile,excepted_endpoints,0
ulc_tile,exceptions,1
ulc_tile,hold_slack_ns,0.010091
ulc_tile,period_ns,0.943
ulc_tile,power_mw,9.33462
ulc_tile,setup_slack_ns,0.031698
ulc_tile,synth_cells,18295
ulc_tile,timed_endpoints,13455
ulc_tile,wire_length_um,78132.7
ulc_top,bench_cycles_per_subcarrier,8
ulc_top,bench_latency_cycles,23
ulc_top,cell_area_um2,5433.63
ulc_top,core_area_um2,115483
ulc_top,die_area_um2,115704
ulc_top,excepted_endpoints,0
ulc_top,exceptions,1
ulc_top,hold_slack_ns,0.010098
ulc_top,period_ns,0.943
ulc_top,power_mw,177.415
ulc_top,setup_slack_ns,0.0483
ulc_top,synth_cells,23821
ulc_top,timed_endpoints,38121
ulc_top,wire_length_um,490494
ulc_top_eco,bench_cycles_per_subcarrier,8
ulc_top_eco,bench_latency_cycles,23
ulc_top_eco,cell_area_um2,5433.63
ulc_top_eco,core_area_um2,115483
ulc_top_eco,die_area_um2,115704
ulc_top_eco,excepted_endpoints,0
ulc_top_eco,exceptions,1
ulc_top_eco,hold_slack_ns,0.010104
ulc_top_eco,period_ns,0.943
ulc_top_eco,power_mw,177.435
ulc_top_eco,setup_slack_ns,0.047101
ulc_top_eco,synth_cells,23909
ulc_top_eco,timed_endpoints,38121
ulc_top_eco,wire_length_um,490711
