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
# extraction of a routed release 1.1 database, before every estimate. Slew
# repair at global routing keeps a level's heavier layer values
# (repair_layer_caps), which repair_design_routed sets ahead of its estimate.
source [file join [file dirname [info script]] layer_rc.tcl]
proc calibrated_wires {} {
  global calibration_level layer_rc_calibrated
  if {$layer_rc_calibrated} {
    layer_rc_$calibration_level
  }
}

rename estimate_parasitics released_estimate_parasitics
proc estimate_parasitics {args} {
  global repair_layer_caps last_estimate
  set last_estimate $args
  calibrated_wires
  if {[info level] > 1 && [lindex [info level -1] 0] eq "repair_design_routed" && [info exists repair_layer_caps]} {
    foreach {layer cap} $repair_layer_caps {
      set_layer_rc -layer $layer -capacitance $cap
    }
  }
  released_estimate_parasitics {*}$args
}

rename global_placement released_global_placement
proc global_placement {args} {
  global ring_reset_sync
  remove_unloaded_buffers
  calibrated_wires
  released_global_placement {*}$args
  if {[info exists ring_reset_sync]} {
    place_at_ring_node $ring_reset_sync
  }
}

# Synthesis leaves buffers and inverters whose outputs nothing reads (154 on
# the lane's unread stage_data bits, 13 on the ring node's cmd_data). They go
# before placement, a chain of them from its end inwards.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      set loaded 0
      if {$net ne "NULL"} {
        set loaded [expr {[llength [$net getBTerms]] > 0}]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            set loaded 1
          }
        }
      }
      if {!$loaded} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
          odb::dbNet_destroy $net
        }
        incr removed
        set found 1
      }
    }
  }
  utl::info FLW 135 "$removed buffers and inverters that drive nothing removed"
}

# The ring reset synchronizer sits among the ring node's flops in the hub,
# as release 1.1's ECO placed it, before repair and legalization
source $::env(CFR_ROOT)/flow/cfr_top/ring_node.tcl

# Worst path first in the Vt swaps
# find_timing_paths gives one path for each path group, in group order, and
# the swaps take the first as the worst. At the top the ring reset's max
# delay is a group of its own ahead of clk, so the setup swaps tried that
# path alone and swapped nothing (top trial 11). The lane has one group.
if {[string match *vt_swap.tcl $::env(CFR_STAGE_SCRIPT)]} {
  rename find_timing_paths released_find_timing_paths
  proc find_timing_paths {args} {
    return [lsort -command compare_slack [released_find_timing_paths {*}$args]]
  }
  proc compare_slack {first second} {
    return [expr {[$first slack] < [$second slack] ? -1 : [$first slack] > [$second slack]}]
  }
}

# Setup repair on the platform's wire values
# The calibrated values read the lane's critical paths 13 ps better than
# extraction (trial 4: +10.1 ps at global routing, -2.8 ps routed), where
# the platform's read them 20 ps worse. Setup repair keeps the platform's
# values, which release 1.1 closed on; repair of slew, capacitance and hold
# and the placer see the calibrated ones.
proc platform_wires {} {
  global platform clock_layers
  source $platform/setRC.tcl
  set_wire_rc -clock -layer [lindex [split $clock_layers -] end]
}

proc repair_setup {args} {
  global last_estimate setup_margin
  if {[info exists last_estimate]} {
    platform_wires
    released_estimate_parasitics {*}$last_estimate
  }
  released_repair_timing {*}$args -setup_margin $setup_margin
  if {[info exists last_estimate]} {
    estimate_parasitics {*}$last_estimate
  }
}

# Slew repair at global routing on the platform's wire values
# The calibrated M2 values carry half the platform's RC, fitted mostly on
# short nets. A level that sets design_repair_platform repairs slew and
# capacitance at global routing as release 1.1 did, on the platform's values
# and the level's heavier layers: at the top, nets of 170 to 190 um that the
# router kept on M2 ended at 0.42 ns against the limit of 0.32 (top trial 11).
rename repair_design released_repair_design
proc repair_design {args} {
  global design_repair_platform last_estimate repair_layer_caps
  set routed [expr {[info level] > 1 && [lindex [info level -1] 0] eq "repair_design_routed"}]
  if {!$routed || ![info exists design_repair_platform] || !$design_repair_platform} {
    return [released_repair_design {*}$args]
  }
  platform_wires
  if {[info exists repair_layer_caps]} {
    foreach {layer cap} $repair_layer_caps {
      set_layer_rc -layer $layer -capacitance $cap
    }
  }
  released_estimate_parasitics {*}$last_estimate
  released_repair_design {*}$args
  estimate_parasitics {*}$last_estimate
}

# Hold repair by path class
# Each class is repaired to the level's hold floor plus the estimate error
# measured for that class (flow/power/hold_margins.tcl), with the other
# endpoints set false for hold meanwhile. Classes go by endpoint: scan inputs
# (scan hops), SRAM and partition inputs (macro inputs), output ports and the
# endpoints that a data input port reaches (ports, or scan ports where they
# are scan inputs), and the other register inputs (functional). Scan enable and the resets reach most flops, so their
# endpoints stay in the other classes. Exceptions that name both ends of a path grew the session
# to 15 GB, so each names endpoints only. A last pass takes every endpoint to
# the floor.
source [file join [file dirname [info script]] hold_margins.tcl]
rename repair_timing released_repair_timing
proc repair_timing {args} {
  global hold_floor hold_estimate_error calibration_level setup_margin
  if {"-hold" ni $args} {
    return [repair_setup {*}$args]
  }
  set errors [dict get $hold_estimate_error $calibration_level]

  set flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
  set scan_inputs [get_pins -quiet -of_objects $flops -filter "name == SI"]
  if {[llength $scan_inputs] == 0 || [llength $scan_inputs] != [llength $flops]} {
    utl::error FLW 130 "[llength $scan_inputs] scan input pins on [llength $flops] scan flops"
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk scan_en rst_n ring_rst_n}} {
      lappend inputs $port
    }
  }
  set class_of [dict create]
  foreach pin [all_registers -data_pins] {
    dict set class_of [get_full_name $pin] [list functional $pin]
  }
  foreach pin $scan_inputs {
    dict set class_of [get_full_name $pin] [list "scan hop" $pin]
  }
  foreach pattern {fakeram* cfr_lane} {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
        dict set class_of [get_full_name $pin] [list "macro input" $pin]
      }
    }
  }
  foreach path_end [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    set class [expr {[dict exists $class_of $name] && [lindex [dict get $class_of $name] 0] eq "scan hop" ? "scan port" : "port"}]
    dict set class_of $name [list $class $pin]
  }
  foreach port [all_outputs] {
    dict set class_of [get_full_name $port] [list port $port]
  }
  set endpoints [dict create]
  dict for {name entry} $class_of {
    dict lappend endpoints {*}$entry
  }

  # Hold buffers stay off the repeater trees of the resets. Repair at FF
  # cannot see setup at SS, and in trial 5's strip lane two of them on the
  # lane's reset pin took 90 ps from its path into a clock gate's enable.
  set protected {}
  foreach port [expr {[info exists ::hold_protected_ports] ? $::hold_protected_ports : {}}] {
    lappend protected {*}[repeater_tree_nets [get_ports -quiet $port]]
  }
  if {[llength $protected]} {
    set_dont_touch $protected
  }

  # A level may repair its port classes in one stage alone
  set port_stage 1
  if {[info exists ::port_repair_stage]} {
    set port_stage [string match *$::port_repair_stage.tcl $::env(CFR_STAGE_SCRIPT)]
  }

  foreach class {"scan hop" "scan port" functional "macro input" port} {
    if {!$port_stage && $class in {"scan port" port}} {
      continue
    }
    set others {}
    dict for {other pins} $endpoints {
      if {$other ne $class} {
        lappend others {*}$pins
      }
    }
    # A scan port is a port too, and at the top release 1.1 measured one
    set error [dict get $errors $class]
    if {$class eq "scan port"} {
      set error [expr {max($error, [dict get $errors port])}]
    }
    # A level may repair its ports on the platform's values, whose error it
    # gives
    set platform_ports [expr {$class in {"scan port" port} && [info exists ::port_hold_error_platform]}]
    if {$platform_ports} {
      set error $::port_hold_error_platform
      platform_wires
      released_estimate_parasitics {*}$::last_estimate
    }
    set margin [expr {$hold_floor + $error}]
    set_false_path -hold -to $others
    released_repair_timing -hold -hold_margin $margin
    unset_path_exceptions -hold -to $others
    if {$platform_ports} {
      estimate_parasitics {*}$::last_estimate
    }
    utl::info FLW 131 "[expr {[llength [concat {*}[dict values $endpoints]]] - [llength $others]}] $class endpoints repaired for hold to $margin ps"
  }
  set ports {}
  if {!$port_stage} {
    foreach class {"scan port" port} {
      if {[dict exists $endpoints $class]} {
        lappend ports {*}[dict get $endpoints $class]
      }
    }
  }
  if {[llength $ports]} {
    set_false_path -hold -to $ports
  }
  released_repair_timing -hold -hold_margin $hold_floor
  if {[llength $ports]} {
    unset_path_exceptions -hold -to $ports
  }
  utl::info FLW 131 "every endpoint repaired for hold to $hold_floor ps[expr {[llength $ports] ? ", the ports left for a later stage" : ""}]"
  if {[llength $protected]} {
    unset_dont_touch $protected
    utl::info FLW 136 "[llength $protected] nets of the resets' repeater trees kept free of hold buffers"
  }
}

# Nets from a port through the buffers and inverters that repeat it
proc repeater_tree_nets {port} {
  set nets {}
  set front [get_nets -quiet [get_full_name $port]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
          lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
    }
    set front $next
  }
  return $nets
}
