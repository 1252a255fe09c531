name,figure,value
cfr_lane,bench_gsps_per_lane,132.28
cfr_lane,cell_area_um2,4725.74
cfr_lane,core_area_um2,15460.8
cfr_lane,die_area_um2,15597.3
cfr_lane,excepted_endpoints,0
cfr_lane,exceptions,2
cfr_lane,hold_slack_ns,0.011726
cfr_lane,period_ns,0.909
cfr_lane,power_mw,49.8195
cfr_lane,setup_slack_ns,0.004849
cfr_lane,synth_cells,29409
cfr_lane,timed_endpoints,17548
cfr_lane,wire_length_um,149842
cfr_top,bench_gsps_per_lane,132.28
cfr_top,cell_area_um2,2509.84
cfr_top,core_area_um2,87352
cfr_top,die_area_um2,89136
cfr_top,excepted_endpoints,336
cfr_top,exceptions,18
cfr_top,hold_slack_ns,-0.008541
cfr_top,max_delays_ns,0.909
cfr_top,period_ns,0.909
cfr_top,power_mw,225.752
cfr_top,setup_slack_ns,0.033214
cfr_top,synth_cells,12520
cfr_top,timed_endpoints,12670
cfr_top,wire_length_um,237674
