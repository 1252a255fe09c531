# Fill, then the final database, DEF and netlist of the routed lane
# These are written before any extraction, which would drop the router's
# patches from the database.
source $::env(CFR_ROOT)/flow/common/setup.tcl
source $root/flow/$level/back_end.tcl
source $root/flow/common/hold_classes.tcl
set ::clock_tree_built 1
load_stage slew_repair

# SLVT swaps chosen on extracted parasitics
source $stage_dir/vt_swaps.tcl

# Plain fillers only, because decaps placed after routing can break spacing
# to the wires above them. Taps stay where they are.
filler_placement $fill_cells
check_placement -verbose
global_connect

set block [ord::get_db_block]
save_stage final
write_def $stage_dir/final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $stage_dir/final.v

# Area and routing figures
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]
set cell_area 0.0
set fill_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set markers 0
set drc [open $stage_dir/route_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "*violation type:*" $line]} {
    incr markers
  }
}
close $drc

set report [open $stage_dir/final.rpt w]
puts $report "[$block getName], $::env(CFR_VARIANT), routed and filled"
puts $report ""
puts $report [format "%-36s %d" "cells, taps included, fill left out" $cells]
puts $report [format "%-36s %.1f um2" "cell area" $cell_area]
puts $report [format "%-36s %.1f um2" "macro area" $macro_area]
puts $report [format "%-36s %.1f%%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-36s %.1f%%" "with fill" [expr {100 * ($cell_area + $macro_area + $fill_area) / $core_area}]]
puts $report [format "%-36s %d" "detailed routing violations" $markers]
close $report

hold_classes $stage_dir/hold_buffers.rpt "[$block getName], $::env(CFR_VARIANT), hold buffers of the routed design by class"
