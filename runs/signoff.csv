name,figure,value
cfr_lane,bench_gsps_per_lane,132.28
cfr_lane,cell_area_um2,4570.52
cfr_lane,core_area_um2,13239.3
cfr_lane,die_area_um2,13365.3
cfr_lane,excepted_endpoints,0
cfr_lane,exceptions,2
cfr_lane,hold_slack_ns,0.008337
cfr_lane,period_ns,0.909
cfr_lane,power_mw,49.0765
cfr_lane,setup_slack_ns,0.019835
cfr_lane,synth_cells,29566
cfr_lane,timed_endpoints,17308
cfr_lane,wire_length_um,145901
cfr_top,bench_gsps_per_lane,132.28
cfr_top,cell_area_um2,2502.18
cfr_top,core_area_um2,78778.7
cfr_top,die_area_um2,80472.3
cfr_top,excepted_endpoints,336
cfr_top,exceptions,18
cfr_top,hold_slack_ns,0.003629
cfr_top,max_delays_ns,0.909
cfr_top,period_ns,0.909
cfr_top,power_mw,221.877
cfr_top,setup_slack_ns,0.015641
cfr_top,synth_cells,12520
cfr_top,timed_endpoints,12670
cfr_top,wire_length_um,224085
