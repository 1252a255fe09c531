# Post-route repair at one corner on extracted parasitics
# Each corner takes two sessions. The first extracts the database before the
# repair and writes a SPEF file; the second reads it, repairs and reroutes
# the changed nets. Extraction never runs in the session that saves, because
# it drops the router's patches from the database.
set process $::env(CFR_PROCESS)
set step $::env(CFR_ECO_STEP)
set source_stage $::env(CFR_ECO_FROM)
set target_stage $::env(CFR_ECO_TO)
source $::env(CFR_ROOT)/flow/common/setup.tcl
source $root/flow/$level/back_end.tcl
set ::clock_tree_built 1

# Extraction
if {$step eq "extract"} {
  read_db $stage_dir/$source_stage.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage_dir/$target_stage.spef
  if {![file exists $stage_dir/$target_stage.spef]} {
    utl::error FLW 71 "extraction wrote no parasitics"
  }
  exit
}

# Defaults where the level sets nothing
foreach {name value} [list \
    eco_repairs {design hold} \
    eco_slew_margin 10 \
    eco_cap_margin 10 \
    eco_hold_margin $hold_margin \
    eco_setup_margin 0 \
    eco_route_threads 4 \
    eco_split_buffer BUFx6f_ASAP7_75t_[lindex $flavours 0]] {
  if {![info exists $name]} {
    set $name $value
  }
}

# The platform's extraction rules have one corner, so the file serves every
# corner, and each session loads only its own corner's views
read_db $stage_dir/$source_stage.odb
read_parasitics $stage_dir/$target_stage.spef
read_constraints $root/constraints/${level}_func.sdc
stage_settings
set block [ord::get_db_block]

proc electrical_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  return [regexp -all -line {\(VIOLATED\)$} $text]
}

proc slew_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit]} {
      dict set pins $pin $limit
    }
  }
  return $pins
}

# On extracted parasitics repair_design estimates new wires from wire load
# models (EST-0027) and leaves a slow net as it is. On such a net, the loads
# above half the limit move to a new buffer at their centre.
proc split_slow_nets {block buffer} {
  set nets {}
  dict for {pin limit} [slew_violators] {
    dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] $limit
  }
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {name limit} $nets {
    set loads {}
    set x 0.0
    set y 0.0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      if {[get_property $pin slew_max] > $limit / 2.0} {
        lappend loads $pin
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    incr count
    set centre [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
    insert_buffer -buffer_cell $buffer -net [get_nets $name] -load_pins $loads \
      -location $centre -buffer_name eco_slew -net_name eco_slew_net
    puts "\[INFO\] $name: [llength $loads] loads moved to a $buffer at $centre"
  }
  return $count
}

proc placement {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc connections {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Before the repair
# Shift paths are repaired with the functional ones, as at the earlier
# stages, so the scan enable is left free.
unset_case_analysis [get_ports scan_en]
set report [open $stage_dir/$target_stage.rpt w]
puts $report "[$block getName], $::env(CFR_VARIANT), post-route repair at $process on $source_stage extracted"
puts $report ""
puts $report [format "%-44s %8d" "slew, capacitance, fanout violations before" [electrical_violations]]
puts $report [format "%-44s %8.1f ps" "hold WNS before" [worst_slack -min]]
puts $report [format "%-44s %8.1f ps" "setup WNS before" [worst_slack -max]]
flush $report
set cells_before [placement $block]
set nets_before [connections $block]

# Repair
remove_fillers
global_route -start_incremental
if {"design" in $eco_repairs} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  puts $report [format "%-44s %8d" "slow nets split" [split_slow_nets $block $eco_split_buffer]]
}
if {"setup" in $eco_repairs && $process eq "SS"} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
}
if {"hold" in $eco_repairs} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# Legalization
# Every cell that the repair left alone is locked, so only new and resized
# cells move and the wires of every other net stay where they are.
set cells_edited [placement $block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_edited $name]} {
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed cells and nets
set cells_after [placement $block]
set changed {}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
    lappend changed $name
  }
}
set removed 0
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}
set nets_after [connections $block]
set rerouted {}
dict for {name pins} $nets_after {
  set moved 0
  foreach pin $pins {
    if {[lsearch -exact $changed [file dirname $pin]] >= 0} {
      set moved 1
      break
    }
  }
  if {$moved || ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend rerouted $name
  }
}

proc destroy_wires {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

puts $report [format "%-44s %8d" "cells added, resized or moved" [llength $changed]]
puts $report [format "%-44s %8d" "cells removed" $removed]

# A pin without access point (DRT-1231) can stop the router on a net that
# was not changed. The make rule collects such pins from the log of a failed
# run, and their nets lose their wires too.
set access_file $stage_dir/${target_stage}_access.txt
if {[file exists $access_file]} {
  set access [open $access_file]
  foreach pin [lsort -unique [split [string trim [read $access]] "\n"]] {
    foreach found [get_pins -quiet $pin] {
      set net [[sta::sta_to_db_pin $found] getNet]
      if {$net ne "NULL" && [$net getName] ni $rerouted} {
        lappend rerouted [$net getName]
      }
    }
  }
  close $access
}

puts $report [format "%-44s %8d" "nets rerouted" [llength $rerouted]]
flush $report

# Routing of the changed nets
# With no change the routed database is written as it is.
if {[llength $rerouted] > 0} {
  destroy_wires $block $rerouted
  global_route -end_incremental -congestion_report_file $stage_dir/${target_stage}_congestion.rpt
  set_thread_count $eco_route_threads

  # The router stops on DRT-1231 by raising an error, which the session can
  # catch: the named pin's net loses its wire and the router runs again, up
  # to eco_route_retries times
  if {![info exists eco_route_retries]} {
    set eco_route_retries 4
  }
  set drc_file $stage_dir/${target_stage}_drc.rpt
  set tries 0
  while {[catch {detailed_route -output_drc $drc_file -verbose 1} message]} {
    if {![regexp {DRT-1231.*Pin (\S+) does not have access point} $message -> pin]} {
      error $message
    }
    incr tries
    if {$tries > $eco_route_retries} {
      utl::error FLW 102 "detailed routing stopped on DRT-1231 $tries times, last on $pin"
    }
    puts $report "DRT-1231 on $pin, its net rerouted too"
    flush $report
    destroy_wires $block [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getName]
  }
  set markers 0
  if {[file exists $drc_file]} {
    set drc [open $drc_file]
    set markers [regexp -all {violation type:} [read $drc]]
    close $drc
  }
  puts $report [format "%-44s %8d" "detailed routing violations" $markers]
  global_connect
} else {
  global_route -end_incremental
}

# Figures on the parasitics read at the start, with the new nets unrouted,
# so the timing stages have the last word
puts $report [format "%-44s %8d" "slew, capacitance, fanout violations after" [electrical_violations]]
puts $report [format "%-44s %8.1f ps" "hold WNS after" [worst_slack -min]]
puts $report [format "%-44s %8.1f ps" "setup WNS after" [worst_slack -max]]
puts $report ""
foreach name [lsort $changed] {
  puts $report "  [dict get $cells_after $name] $name"
}
close $report

save_stage $target_stage
