# Global routing, with repair on its parasitics at SS
source $::env(CFR_ROOT)/flow/common/setup.tcl
source $root/flow/$level/back_end.tcl
set ::clock_tree_built 1
load_stage hold

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair with scan enable free, as after the tree
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design_routed -slew_margin $repair_slew_margin -cap_margin 10 {*}[expr {[info exists max_wire_length] ? "-max_wire_length $max_wire_length" : ""}]
foreach {port written repaired} $late_ports {
  set_input_delay {*}[at_mean_arrival clk] -max $repaired [get_ports $port]
}
repair_timing -setup -skip_last_gasp
foreach {port written repaired} $late_ports {
  set_input_delay {*}[at_mean_arrival clk] -max $written [get_ports $port]
}
# The kit's hold delay cells fall under the platform's bar on *xp* cells,
# but one of them does the work of two or three BUFx2 on a scan hop
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
macro_hold_settings
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
global_connect
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -global_routing
set report [open $stage_dir/global_route_timing.rpt w]
puts $report [format "%-28s %8.1f ps" "setup WNS at SS" [worst_slack -max]]
puts $report [format "%-28s %8.1f ps" "setup TNS at SS" [total_negative_slack -max]]
puts $report [format "%-28s %8.1f ps" "hold WNS at SS" [worst_slack -min]]
close $report

save_stage global_route
