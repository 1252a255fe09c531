# Fill, then the final database, DEF and netlist of the routed lane
# These are written before any extraction, which would drop the router's
# patches from the database.
source $::env(CFR_ROOT)/flow/common/setup.tcl
source $root/flow/$level/back_end.tcl
set ::clock_tree_built 1

# Setup misses left after routing are repaired by swapping cells on the worst
# path to SLVT. The flavours share their layouts, so no wire changes. The
# extraction goes through a SPEF file, since the timer does not see the
# parasitics that extract_parasitics leaves in the session. The SDC is read
# after them, because the port budgets take their reference register from
# the clock arrivals that it sees.
read_db $stage_dir/detail_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/detail_route.spef
read_spef $stage_dir/detail_route.spef
read_constraints $root/constraints/${level}_func.sdc
set hold_floor [expr {min([worst_slack -min], $hold_margin)}]
set swaps [open $stage_dir/vt_swaps.rpt w]
puts $swaps [format "%-36s %8.1f ps" "setup WNS at SS, routed" [worst_slack -max]]
for {set round 0} {$round < 100 && [worst_slack -max] < $vt_swap_margin} {incr round} {
  # A path object lasts only until the next timing query
  set start [worst_slack -max]
  set pins [[[lindex [find_timing_paths -path_delay max -group_path_count 1] 0] path] pins]
  set best {}
  set best_slack $start
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set original [get_name [get_lib_cells -of_objects $inst]]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $original -> base]} {
      continue
    }
    set faster [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
    if {$faster eq "" || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TAPCELL)} $base]} {
      continue
    }
    replace_cell $inst $faster
    set slack [worst_slack -max]
    if {$slack > $best_slack + 0.1 && [worst_slack -min] >= $hold_floor} {
      set best [list $inst $faster]
      set best_slack $slack
    }
    replace_cell $inst [lindex [get_lib_cells */$original] 0]
  }
  if {$best eq {}} {
    break
  }
  lassign $best inst faster
  replace_cell $inst $faster
  puts $swaps "  [get_full_name $inst] to [get_name $faster]"
}
puts $swaps [format "%-36s %8.1f ps" "setup WNS at SS, after swaps" [worst_slack -max]]
puts $swaps [format "%-36s %8.1f ps" "hold WNS at SS, after swaps" [worst_slack -min]]
close $swaps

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
