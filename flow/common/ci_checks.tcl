# CI guards on the globally placed design
# Reading the SDC is already strict, so a name that matches nothing has
# stopped the run before this point.
source $::env(CFR_ROOT)/flow/common/setup.tcl
source $root/flow/common/checks.tcl
load_stage global_place

set results {}

# Constraints: no unconstrained endpoint, missing port delay, unclocked
# register, combinational loop or clock conflict
set timing_faults {}
foreach fault [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects [lrange $fault 1 end]
  lappend timing_faults "[lindex $fault 0] [lrange $objects 0 4][expr {[llength $objects] > 5 ? { ...} : {}}]"
}
lappend results constraints $timing_faults

lappend results macros [macro_faults]

# Supplies: every supply pin on its net, and each grid in one piece. Cells
# are not on their rows yet, so the grid is checked in floorplanning mode.
set supply [supply_faults]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend supply "$net: $message"
  }
}
lappend results supplies $supply

set failed 0
set summary [open $stage_dir/ci_checks.txt w]
foreach {check faults} $results {
  if {[llength $faults]} {
    incr failed
    puts $summary "FAIL $check"
    foreach fault [lrange $faults 0 19] {
      puts $summary "  $fault"
    }
    if {[llength $faults] > 20} {
      puts $summary "  ... [expr {[llength $faults] - 20}] more"
    }
  } else {
    puts $summary "ok   $check"
  }
}
close $summary

if {$failed} {
  utl::error FLW 40 "$failed of [expr {[llength $results] / 2}] CI checks failed, see $stage_dir/ci_checks.txt"
}
