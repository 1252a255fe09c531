# Slew repair on the routed database
# Repair at global routing aims under each slew limit on estimated wires, but
# a long net that the detailed router takes onto a lower layer than the
# estimate assumed can still miss once extracted: at the strip's top, a lane's
# scan input from its west port buffer ran 143 um on M4 in the south channel
# and reached 336.5 ps at SS against 320. Its wire sets most of the edge, so a
# faster Vt of the driver is not enough (324 ps).
# This stage extracts the routed database and, at SS in the functional mode,
# resizes the driver of each net with a pin over its limit to the smallest
# buffer or inverter of its kind and flavour that brings every pin of the net
# under that limit by slew_route_margin percent. The resized cells alone are
# legalized, their nets lose their wires, and the router runs again. Without
# a pin over its limit the stage copies the routed database.
# Extraction drops the router's patches from a session's database, so one
# session chooses the sizes and a second one, started by the first, applies
# them to the routed database, routes, saves and only then extracts again.
set pass [expr {[info exists ::env(CFR_SLEW_PASS)] ? $::env(CFR_SLEW_PASS) : "choose"}]
source $::env(CFR_ROOT)/flow/common/setup.tcl
source $root/flow/$level/back_end.tcl
source $root/flow/common/route_again.tcl
set ::clock_tree_built 1
if {![info exists slew_route_margin]} {
  set slew_route_margin 10
}

read_db $stage_dir/detail_route.odb
set block [ord::get_db_block]
set sizes_file $stage_dir/slew_repair_sizes.txt

proc extracted_session {} {
  global platform stage_dir root level
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage_dir/slew_repair.spef
  read_parasitics $stage_dir/slew_repair.spef
  read_constraints $root/constraints/${level}_func.sdc
}

# Pins over their limit: pin, limit and slew (ps)
proc slew_misses {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set misses {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit slew]} {
      lappend misses [list $pin $limit $slew]
    } elseif {[regexp {VIOLATED} $line]} {
      utl::error FLW 160 "unread slew report line: $line"
    }
  }
  return $misses
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# A pin by the name that the report gives: a bus bit such as scan_in[8]
# matches as it stands, and an instance name that holds brackets only with
# them escaped
proc reported_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [escaped $name]]
  }
  if {[llength $pin] != 1} {
    utl::error FLW 168 "slew report names $name, which is no one pin"
  }
  return $pin
}

# The worst slew over the pins of a net (ps)
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Buffers or inverters of the driver's kind and flavour, larger than it,
# smallest first; the flow's barred sizes are left out
proc larger_sizes {inst} {
  set cell [get_lib_cells -of_objects $inst]
  set name [get_name $cell]
  if {![regexp {^(BUF|INV)x[0-9a-z]+_ASAP7_75t_(L|R|SL)$} $name -> kind flavour]} {
    return {}
  }
  set area [get_property $cell area]
  set sizes {}
  foreach candidate [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$flavour] {
    set candidate_name [get_name $candidate]
    if {[regexp {x1p|xp} $candidate_name] || [get_property $candidate area] <= $area} {
      continue
    }
    lappend sizes [list [get_property $candidate area] $candidate_name]
  }
  set ordered {}
  foreach size [lsort -real -index 0 $sizes] {
    lappend ordered [lindex [get_lib_cells */[lindex $size 1]] 0]
  }
  return $ordered
}

if {$pass eq "choose"} {
  set report [open $stage_dir/slew_repair.rpt w]
  extracted_session
  set misses [slew_misses]
  puts $report "pins over their slew limit at SS, routed: [llength $misses]"
  set resized {}
  foreach miss $misses {
    lassign $miss pin limit slew
    set net [get_nets -of_objects [reported_pin $pin]]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      utl::error FLW 161 "$pin: [llength $drivers] drivers on its net"
    }
    set inst [get_cells -of_objects [lindex $drivers 0]]
    set inst_name [get_full_name $inst]
    if {[dict exists $resized $inst_name]} {
      continue
    }
    set original [get_lib_cells -of_objects $inst]
    set target [expr {$limit * (1.0 - $slew_route_margin / 100.0)}]
    set chosen ""
    set best_slew $slew
    foreach size [larger_sizes $inst] {
      replace_cell $inst $size
      set sized_slew [net_slew $net]
      if {$sized_slew < $best_slew} {
        set chosen $size
        set best_slew $sized_slew
      }
      if {$sized_slew <= $target} {
        break
      }
    }
    if {$chosen eq "" || $best_slew > $limit} {
      replace_cell $inst $original
      utl::error FLW 162 "$pin: [format %.1f $slew] ps over $limit, and no larger driver of $inst_name brings it under"
    }
    replace_cell $inst $chosen
    dict set resized $inst_name [get_name $chosen]
    puts $report [format "  %s: %.1f ps (limit %s), driver %s from %s to %s: %.1f ps" \
      $pin $slew $limit $inst_name [get_name $original] [get_name $chosen] $best_slew]
  }
  set sizes [open $sizes_file w]
  dict for {name master} $resized {
    puts $sizes [list $name $master]
  }
  close $sizes
  if {[dict size $resized] == 0} {
    close $report
    file copy -force $stage_dir/detail_route.odb $stage_dir/slew_repair.odb
    exit
  }
  puts $report "pins over their slew limit at SS, resized: [llength [slew_misses]] (on the routed wires)"
  close $report
  set ::env(CFR_SLEW_PASS) route
  exec openroad -no_init -no_splash -threads $route_threads -exit \
    -log $stage_dir/logs/slew_repair_route.log $root/flow/common/slew_repair.tcl > /dev/null
  exit
}

# The route pass: the chosen sizes on the routed database
set report [open $stage_dir/slew_repair.rpt a]
read_constraints $root/constraints/${level}_func.sdc
stage_settings
set resized {}
set file [open $sizes_file]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    dict set resized [lindex $line 0] [lindex $line 1]
  }
}
close $file
set moved {}
dict for {name master} $resized {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 163 "$name is not an instance of the database"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  lappend moved $inst
}

legalize_alone $moved

set nets {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] 1
    }
  }
}
puts $report "nets routed again: [lsort [dict keys $nets]]"
route_again [dict keys $nets] $stage_dir/slew_repair_messages.txt
check_antennas -report_file $stage_dir/antenna.rpt
global_connect
save_stage slew_repair

extracted_session
puts $report "pins over their slew limit at SS, rerouted: [llength [slew_misses]]"
foreach miss [slew_misses] {
  puts $report "  [lindex $miss 0]: [lindex $miss 2] ps (limit [lindex $miss 1])"
}
close $report
