name,figure,value
cfr_lane,bench_gsps_per_lane,132.28
cfr_lane,cell_area_um2,4594.51
cfr_lane,core_area_um2,13239.3
cfr_lane,die_area_um2,13365.3
cfr_lane,excepted_endpoints,0
cfr_lane,exceptions,2
cfr_lane,hold_slack_ns,0.006091
cfr_lane,period_ns,0.909
cfr_lane,power_mw,49.1651
cfr_lane,setup_slack_ns,0.015534
cfr_lane,synth_cells,29792
cfr_lane,timed_endpoints,17312
cfr_lane,wire_length_um,147842
cfr_lane_strip,bench_gsps_per_lane,132.28
cfr_lane_strip,cell_area_um2,4576.4
cfr_lane_strip,core_area_um2,12732.4
cfr_lane_strip,die_area_um2,12855.6
cfr_lane_strip,excepted_endpoints,0
cfr_lane_strip,exceptions,2
cfr_lane_strip,hold_slack_ns,0.007139
cfr_lane_strip,period_ns,0.909
cfr_lane_strip,power_mw,49.0496
cfr_lane_strip,setup_slack_ns,0.018276
cfr_lane_strip,synth_cells,29792
cfr_lane_strip,timed_endpoints,17312
cfr_lane_strip,wire_length_um,145422
cfr_top,bench_gsps_per_lane,132.28
cfr_top,cell_area_um2,2580.73
cfr_top,core_area_um2,78778.7
cfr_top,die_area_um2,80472.3
cfr_top,excepted_endpoints,336
cfr_top,exceptions,18
cfr_top,hold_slack_ns,0.005447
cfr_top,max_delays_ns,0.909
cfr_top,period_ns,0.909
cfr_top,power_mw,222.208
cfr_top,setup_slack_ns,0.007267
cfr_top,synth_cells,12520
cfr_top,timed_endpoints,12670
cfr_top,wire_length_um,234772
cfr_top_eco,bench_gsps_per_lane,132.28
cfr_top_eco,cell_area_um2,2594.79
cfr_top_eco,core_area_um2,78778.7
cfr_top_eco,die_area_um2,80472.3
cfr_top_eco,excepted_endpoints,336
cfr_top_eco,exceptions,18
cfr_top_eco,hold_slack_ns,0.005345
cfr_top_eco,max_delays_ns,0.909
cfr_top_eco,period_ns,0.909
cfr_top_eco,power_mw,222.236
cfr_top_eco,setup_slack_ns,0.006835
cfr_top_eco,synth_cells,12606
cfr_top_eco,timed_endpoints,12690
cfr_top_eco,wire_length_um,236420
cfr_top_strip,bench_gsps_per_lane,132.28
cfr_top_strip,cell_area_um2,2564.32
cfr_top_strip,core_area_um2,74826.9
cfr_top_strip,die_area_um2,76448.7
cfr_top_strip,excepted_endpoints,336
cfr_top_strip,exceptions,18
cfr_top_strip,hold_slack_ns,0.005739
cfr_top_strip,max_delays_ns,0.909
cfr_top_strip,period_ns,0.909
cfr_top_strip,power_mw,221.674
cfr_top_strip,setup_slack_ns,0.039128
cfr_top_strip,synth_cells,12520
cfr_top_strip,timed_endpoints,12670
cfr_top_strip,wire_length_um,218314
cfr_top_strip_eco,bench_gsps_per_lane,132.28
cfr_top_strip_eco,cell_area_um2,2578.02
cfr_top_strip_eco,core_area_um2,74826.9
cfr_top_strip_eco,die_area_um2,76448.7
cfr_top_strip_eco,excepted_endpoints,336
cfr_top_strip_eco,exceptions,18
cfr_top_strip_eco,hold_slack_ns,0.002196
cfr_top_strip_eco,max_delays_ns,0.909
cfr_top_strip_eco,period_ns,0.909
cfr_top_strip_eco,power_mw,221.703
cfr_top_strip_eco,setup_slack_ns,0.032778
cfr_top_strip_eco,synth_cells,12606
cfr_top_strip_eco,timed_endpoints,12690
cfr_top_strip_eco,wire_length_um,219851
