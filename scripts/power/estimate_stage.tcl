# Power of a stage database at TT on global routing parasitics, with the
# activity of a signed-off level's workload (ESTIMATE_ACTIVITY). Cells that
# the signed-off netlist lacks, new buffers among them, take the activity
# that the timer propagates. Used to compare lane trials before routing; the
# figures are estimates.
set process TT
source $::env(CFR_ROOT)/flow/common/setup.tcl
source $root/flow/$level/back_end.tcl
set ::clock_tree_built 1
load_stage $::env(ESTIMATE_STAGE)
if {[info exists ::env(ESTIMATE_HOOKS)]} {
  source $root/flow/power/hooks.tcl
}
estimate_parasitics -global_routing
set_cmd_units -time ns -capacitance pF -resistance kOhm
namespace eval ::so {}
source $::env(ESTIMATE_ACTIVITY)

proc group_power {pattern} {
  set total 0.0
  foreach inst [get_cells -hierarchical $pattern] {
    if {[get_property $inst is_hierarchical]} {
      continue
    }
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  return [expr {$total * 1e3}]
}

set report [open $::env(ESTIMATE_OUT) w]
with_output_to_variable text {
  report_power
}
puts $report $text
puts $report [format "%-28s %8.3f mW" "clock buffers (clkbuf*)" [group_power clkbuf*]]
puts $report [format "%-28s %8.3f mW" "dummy loads (clkload*)" [group_power clkload*]]
close $report
puts $text
