# Release 1.2 settings on the released stage scripts
# A release 1.2 stage runs the released script of the same name with these
# commands wrapped, so that the scripts of release 1.1 stay as they were
# built. The level's power settings (flow/LEVEL/power_settings.tcl, through
# its variant file) give the values.

# Clock tree options
rename clock_tree_synthesis released_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  global cts_options
  calibrated_wires
  released_clock_tree_synthesis {*}$args {*}$cts_options
}

# Wire parasitics
# The platform's values are replaced per layer by those fitted to the
# extraction of a routed release 1.1 database, before every estimate.
proc calibrated_wires {} {
  global level layer_rc_calibrated
  if {$layer_rc_calibrated} {
    layer_rc_$level
  }
}

rename estimate_parasitics released_estimate_parasitics
proc estimate_parasitics {args} {
  calibrated_wires
  released_estimate_parasitics {*}$args
}

rename global_placement released_global_placement
proc global_placement {args} {
  calibrated_wires
  released_global_placement {*}$args
}

# Hold repair by path class
# Scan hops and scan inputs (SI endpoints) are repaired to their own margin
# and every other endpoint to the functional one. The SRAM inputs keep theirs
# through the hold uncertainty on the SRAM clock pins (macro_hold_settings).
rename repair_timing released_repair_timing
proc repair_timing {args} {
  global hold_margin_scan hold_margin_functional
  if {"-hold" ni $args} {
    return [released_repair_timing {*}$args]
  }
  set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
  set scan_inputs [get_pins -quiet -of_objects $scan_flops -filter "name == SI"]
  if {[llength $scan_inputs] == 0 || [llength $scan_inputs] != [llength $scan_flops]} {
    utl::error FLW 130 "[llength $scan_inputs] scan input pins on [llength $scan_flops] scan flops"
  }
  set_false_path -hold -to $scan_inputs
  released_repair_timing -hold -hold_margin $hold_margin_functional
  unset_path_exceptions -hold -to $scan_inputs
  released_repair_timing -hold -hold_margin $hold_margin_scan
  utl::info FLW 131 "hold repaired to $hold_margin_scan ps on [llength $scan_inputs] scan inputs and $hold_margin_functional ps elsewhere"
}
