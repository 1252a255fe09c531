# Clock tree, then setup and hold repair at SS
source $::env(CFR_ROOT)/flow/common/setup.tcl
source $root/flow/common/clock_report.tcl
source $root/flow/common/macro_clocks.tcl
source $root/flow/$level/back_end.tcl
load_stage scan_stitch

set block [ord::get_db_block]

set sram_clocks [detach_macro_clocks $block fakeram*]
set partition_clocks [detach_macro_clocks $block cfr_lane]

# The top's tree has spines of its own, with the partitions on taps
estimate_parasitics -placement
if {[llength $partition_clocks] > 0} {
  source $root/flow/$level/clock_spine.tcl
} else {
  clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -repair_clock_nets
  hang_macro_clocks $block $sram_clocks $clock_buffer
}
global_connect
detailed_placement

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $root/constraints/${level}_func.sdc
estimate_parasitics -placement
clock_report $stage_dir/cts_clock.rpt "[$block getName], $::env(CFR_VARIANT), after the clock tree (SS, placement parasitics)"

# Scan enable is left free here, so that the shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
repair_timing -setup -skip_last_gasp
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage cts
