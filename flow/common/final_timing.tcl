# Routed timing of one mode at one corner, on extracted parasitics
# The SPEF is read ahead of the SDC, because the port budgets take their
# reference register from the clock arrivals that the SDC sees.
set mode $::env(CFR_MODE)
set process $::env(CFR_PROCESS)
source $::env(CFR_ROOT)/flow/common/setup.tcl
source $root/flow/common/clock_report.tcl
read_db $stage_dir/final.odb
read_spef $stage_dir/final.spef
set ::clock_tree_built 1
read_constraints $root/constraints/${level}_$mode.sdc

set block [ord::get_db_block]
set name timing_${mode}_$process
clock_report $stage_dir/${name}_clock.rpt "[$block getName], $::env(CFR_VARIANT), routed, $mode at $process (extracted)"

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# in shift mode the registers behind the gates go untimed. Their count is
# reported with the slack.
set untimed [expr {[llength [all_registers]] - [llength [all_registers -clock clk]]}]

set report [open $stage_dir/$name.rpt w]
puts $report [format "%-6s %-4s %10s %10s %10s %10s %8s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" untimed]
puts $report [format "%-6s %-4s %10.1f %10.1f %10.1f %10.1f %8d" $mode $process \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] $untimed]
close $report

set details $stage_dir/${name}_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $details
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $details
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $details
