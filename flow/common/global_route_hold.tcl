# Hold repair at FF on global routing parasitics
set process FF
source $::env(CFR_ROOT)/flow/common/setup.tcl
source $root/flow/$level/back_end.tcl
set ::clock_tree_built 1
load_stage global_route

estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design_routed -slew_margin 10 -cap_margin 10
# The kit's hold delay cells fall under the platform's bar on *xp* cells,
# but one of them does the work of two or three BUFx2 on a scan hop
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
macro_hold_settings
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_hold.rpt
global_connect

estimate_parasitics -global_routing
set report [open $stage_dir/global_route_timing.rpt a]
puts $report [format "%-28s %8.1f ps" "hold WNS at FF" [worst_slack -min]]
close $report

save_stage global_route_hold
