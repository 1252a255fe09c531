# Hold repair at FF after the clock tree
set process FF
source $::env(CFR_ROOT)/flow/common/setup.tcl
source $root/flow/common/clock_report.tcl
source $root/flow/$level/back_end.tcl
set ::clock_tree_built 1
load_stage cts

set block [ord::get_db_block]
estimate_parasitics -placement
clock_report $stage_dir/hold_clock.rpt "[$block getName], $::env(CFR_VARIANT), after the clock tree (FF, placement parasitics)"

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
# The kit's hold delay cells fall under the platform's bar on *xp* cells,
# but one of them does the work of two or three BUFx2 on a scan hop
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_stage hold
