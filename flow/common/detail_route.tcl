# Detailed routing and antenna check
source $::env(CFR_ROOT)/flow/common/setup.tcl
source $root/flow/$level/back_end.tcl
set ::clock_tree_built 1
load_stage global_route_hold
set_thread_count $route_threads

detailed_route -output_drc $stage_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# The kit's technology LEF has no antenna rules, so this must find nothing
check_antennas -report_file $stage_dir/antenna.rpt

save_stage detail_route
