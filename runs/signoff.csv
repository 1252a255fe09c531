name,figure,value
cfr_lane,bench_gsps_per_lane,132.28
cfr_lane,cell_area_um2,4570.48
cfr_lane,core_area_um2,15460.8
cfr_lane,die_area_um2,15597.3
cfr_lane,excepted_endpoints,0
cfr_lane,exceptions,2
cfr_lane,hold_slack_ns,0.003529
cfr_lane,period_ns,0.909
cfr_lane,power_mw,49.5017
cfr_lane,setup_slack_ns,0.038961
cfr_lane,synth_cells,30053
cfr_lane,timed_endpoints,17548
cfr_lane,wire_length_um,151390
