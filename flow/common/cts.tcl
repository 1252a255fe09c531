# Clock tree, then setup and hold repair at SS
source $::env(CFR_ROOT)/flow/common/setup.tcl
source $root/flow/common/clock_report.tcl
source $root/flow/$level/back_end.tcl
load_stage scan_stitch

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, balanced
# only roughly against the registers. They are hung on the register tree
# once it is built instead.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -repair_clock_nets

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# net ahead of the nearest leaf buffer, at the registers' depth. Hung on a
# register leaf instead, its 25 fF pin gave that leaf 50 ps of slew at SS.
# Hung one level up without a buffer, two SRAMs on one net slowed that
# branch by 47 ps and gave their pins 125 ps of slew.
set feeds {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend feeds [list [[$inst findITerm A] getNet] [$inst getLocation]]
      break
    }
  }
}
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set index 0
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach feed $feeds {
    lassign $feed net location
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 0]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  utl::info FLW 60 "[[$iterm getInst] getName] clocked through clkbuf_sram_$index from [[lindex $best 0] getName]"
  incr index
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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage cts
