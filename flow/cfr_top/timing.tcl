# Placed timing at the slow corner, with the SDC's derates and uncertainty

source flow/cfr_top/load.tcl
read_db $build/detail_place.odb
read_top_constraints
estimate_parasitics -placement

set report $build/reports/timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report

# Worst setup slack by kind of endpoint
proc worst {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.1f ps" [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
}
set lane_inputs {}
set lane_outputs {}
foreach inst [get_cells -filter "ref_name == cfr_lane"] {
  lappend lane_inputs {*}[get_pins -of_objects $inst -filter "direction == input"]
  lappend lane_outputs {*}[get_pins -of_objects $inst -filter "direction == output"]
}

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set whs [sta::worst_slack_cmd min]
set block [ord::get_db_block]
set cells 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set summary [open $build/reports/timing_summary.txt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (ideal clocks)" \
  [expr {$wns * 1e12}] [expr {$tns * 1e12}] [expr {$whs * 1e12}]]
puts $summary "worst setup to out_*:        [worst -to [get_ports out_*]]"
puts $summary "worst setup from in_*:       [worst -from [get_ports in_*]]"
puts $summary "worst setup at scan ports:   [worst -to [get_ports scan_out*]] out, [worst -from [get_ports scan_in*]] in"
puts $summary "worst setup into the lanes:  [worst -to $lane_inputs]"
puts $summary "worst setup out of the lanes: [worst -from $lane_outputs]"
puts $summary [format "top cells %d, area %.0f um2" $cells [expr {$area / [[ord::get_db_tech] getDbUnitsPerMicron] ** 2}]]
close $summary
