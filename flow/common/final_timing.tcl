# Routed timing of one mode at one corner, on extracted parasitics
# The SPEF is read ahead of the SDC, because the port budgets take their
# reference register from the clock arrivals that the SDC sees.
set mode $::env(CFR_MODE)
set process $::env(CFR_PROCESS)
source $::env(CFR_ROOT)/flow/common/setup.tcl
source $root/flow/common/clock_report.tcl
read_db $stage_dir/final.odb
read_parasitics $stage_dir/final.spef
set ::clock_tree_built 1
read_constraints $root/constraints/${level}_$mode.sdc

set block [ord::get_db_block]
set name timing_${mode}_$process
clock_report $stage_dir/${name}_clock.rpt "[$block getName], $::env(CFR_VARIANT), routed, $mode at $process (extracted)"

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# in shift mode the registers behind the gates go unconstrained. Their count
# is reported with the slack.
set unconstrained 0
foreach fault [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  incr unconstrained [llength [lrange $fault 1 end]]
}

set report [open $stage_dir/$name.rpt w]
puts $report [format "%-6s %-4s %10s %10s %10s %10s %14s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "unconstrained"]
puts $report [format "%-6s %-4s %10.1f %10.1f %10.1f %10.1f %14d" $mode $process \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] $unconstrained]
close $report

set details $stage_dir/${name}_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $details
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $details
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $details
