name,figure,value
ulc_tile,bench_cycles_per_subcarrier,8
ulc_tile,bench_latency_cycles,23
ulc_tile,cell_area_um2,3010.71
ulc_tile,core_area_um2,4826.18
ulc_tile,die_area_um2,5161.99
ulc_tile,excepted_endpoints,0
ulc_tile,exceptions,2
ulc_tile,hold_slack_ns,0.008167
ulc_tile,period_ns,0.943
ulc_tile,power_mw,9.25324
ulc_tile,setup_slack_ns,0.026828
ulc_tile,synth_cells,18295
ulc_tile,timed_endpoints,10740
ulc_tile,wire_length_um,77086.2
ulc_top,bench_cycles_per_subcarrier,8
ulc_top,bench_latency_cycles,23
ulc_top,cell_area_um2,5501.97
ulc_top,core_area_um2,115483
ulc_top,die_area_um2,115704
ulc_top,excepted_endpoints,0
ulc_top,exceptions,2
ulc_top,hold_slack_ns,0.002677
ulc_top,period_ns,0.943
ulc_top,power_mw,176.592
ulc_top,setup_slack_ns,0.02805
ulc_top,synth_cells,23821
ulc_top,timed_endpoints,31528
ulc_top,wire_length_um,492431
