# Vt swaps for the setup, slew and hold misses left after routing
# The flavours share their layouts, so a swap changes no wire. This session
# only chooses the swaps: extraction drops the router's patches from the
# database, so the finish stage applies them to the routed database.
# Extraction goes through a SPEF file, since the timer does not see the
# parasitics that extract_parasitics leaves in the session, and the SDC is
# read after it, because the port budgets take their reference register from
# the clock arrivals that it sees.
# The slow pass (SS, func) chooses the setup, slew and hold swaps. It then
# starts a fast pass (FF) for each mode, one session each since a session
# holds one corner, which takes the swaps chosen so far and adds hold swaps
# where FF hold is under the margin.
set pass [expr {[info exists ::env(CFR_SWAP_PASS)] ? $::env(CFR_SWAP_PASS) : "slow"}]
set mode [expr {$pass eq "slow" ? "func" : $::env(CFR_SWAP_MODE)}]
if {$pass eq "fast"} {
  set process FF
}
source $::env(CFR_ROOT)/flow/common/setup.tcl
source $root/flow/$level/back_end.tcl
# Where a level sets none: FF hold that the fast passes swap for, and the
# setup slack at SS that a cell must keep to be swapped for it (ps)
foreach {name value} {vt_fast_hold_margin 5 vt_fast_setup_guard 50} {
  if {![info exists $name]} {
    set $name $value
  }
}
set ::clock_tree_built 1
read_db $stage_dir/slew_repair.odb
if {$pass eq "slow"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage_dir/detail_route.spef
}
read_parasitics $stage_dir/detail_route.spef
read_constraints $root/constraints/${level}_$mode.sdc

proc slvt_twin {inst} {
  set name [get_name [get_lib_cells -of_objects $inst]]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TAPCELL)} $base]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc record_swap {inst faster kind} {
  global swaps report
  set name [escaped [get_full_name $inst]]
  puts $swaps "replace_cell \[get_cells [list $name]\] \[lindex \[get_lib_cells */[get_name $faster]\] 0\]"
  puts $report "  $kind: [get_full_name $inst] to [get_name $faster]"
}

proc slew_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Hold: a wire-heavy path whose capture clock runs through a long delay
# chain can read 30 to 50 ps better on global routing parasitics than once
# extracted, so hold repair passes it. Each data cell on the worst hold path
# may go to its regular-Vt twin, which is slower and changes no wire, as long
# as setup keeps its slack.
proc rvt_twin {inst} {
  set name [get_name [get_lib_cells -of_objects $inst]]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TAPCELL)} $base]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_R] 0]
}

# The swap on the worst path of one kind (max or min) that gains most, as
# long as the other kind stays above its floor. A path object lasts only
# until the next timing query.
proc swap_on_worst_path {delay twin kind floor} {
  set other [dict get {max min min max} $delay]
  set best {}
  set best_slack [worst_slack -$delay]
  set pins [[[lindex [find_timing_paths -path_delay $delay -group_path_count 1] 0] path] pins]
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set swapped [$twin $inst]
    if {$swapped eq ""} {
      continue
    }
    set original [get_lib_cells -of_objects $inst]
    replace_cell $inst $swapped
    set slack [worst_slack -$delay]
    if {$slack > $best_slack + 0.1 && [worst_slack -$other] >= $floor} {
      set best [list $inst $swapped]
      set best_slack $slack
    }
    replace_cell $inst $original
  }
  if {$best eq {}} {
    return 0
  }
  lassign $best inst swapped
  replace_cell $inst $swapped
  record_swap $inst $swapped $kind
  return 1
}

# The fast pass: the swaps so far, then hold swaps at FF
# A cell may go to its regular-Vt twin only if no output of it has less
# than vt_fast_setup_guard of setup slack at SS, from the slow pass's list.
# A swap to RVT slows a cell at SS by a few ps.
if {$pass eq "fast"} {
  source $stage_dir/vt_swaps.tcl
  set near_critical {}
  set table [open $stage_dir/vt_swaps_setup.txt]
  foreach line [split [read $table] "\n"] {
    if {$line ne ""} {
      dict set near_critical [lindex $line 0] 1
    }
  }
  close $table
  set report [open $stage_dir/vt_swaps.rpt a]
  set swaps [open $stage_dir/vt_swaps.tcl a]
  puts $report [format "%-36s %8.1f ps" "hold WNS at FF, $mode, before" [worst_slack -min]]
  proc rvt_twin_guarded {inst} {
    global near_critical
    if {[dict exists $near_critical [get_full_name $inst]]} {
      return ""
    }
    return [rvt_twin $inst]
  }
  # Setup is judged by the slow pass's list, not at FF
  for {set round 0} {$round < 100 && [worst_slack -min] < $vt_fast_hold_margin} {incr round} {
    if {![swap_on_worst_path min rvt_twin_guarded "hold at FF, $mode" -1e9]} {
      break
    }
  }
  puts $report [format "%-36s %8.1f ps" "hold WNS at FF, $mode, after" [worst_slack -min]]
  close $report
  close $swaps
  exit
}

set hold_floor [expr {min([worst_slack -min], $hold_margin)}]
set report [open $stage_dir/vt_swaps.rpt w]
set swaps [open $stage_dir/vt_swaps.tcl w]
puts $report [format "%-36s %8.1f ps" "setup WNS at SS, routed" [worst_slack -max]]
puts $report [format "%-36s %8d" "pins over their slew limit at SS" [llength [slew_violators]]]

# Setup, one swap at a time
for {set round 0} {$round < 100 && [worst_slack -max] < $vt_swap_margin} {incr round} {
  if {![swap_on_worst_path max slvt_twin setup $hold_floor]} {
    break
  }
}

# Slew: the driver of each net with a pin over its limit
foreach pin [slew_violators] {
  # A bus bit such as scan_in[8] matches as the report gives it, an instance
  # name that holds brackets only escaped
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1} {
    set found [get_pins -quiet [escaped $pin]]
  }
  if {[llength $found] != 1} {
    utl::error FLW 169 "slew report names $pin, which is no one pin"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $found] -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set faster [slvt_twin $inst]
    if {$faster ne ""} {
      replace_cell $inst $faster
      record_swap $inst $faster slew
    }
  }
}

set hold_swap_margin 5.0
set setup_floor [expr {min([worst_slack -max], $vt_swap_margin)}]
for {set round 0} {$round < 100 && [worst_slack -min] < $hold_swap_margin} {incr round} {
  if {![swap_on_worst_path min rvt_twin hold $setup_floor]} {
    break
  }
}

puts $report [format "%-36s %8.1f ps" "setup WNS at SS, after swaps" [worst_slack -max]]
puts $report [format "%-36s %8.1f ps" "hold WNS at SS, after swaps" [worst_slack -min]]
puts $report [format "%-36s %8d" "pins over their slew limit at SS" [llength [slew_violators]]]

# Cells whose outputs have less than the guard of setup slack at SS, after
# these swaps, for the fast passes
set table [open $stage_dir/vt_swaps_setup.txt w]
foreach inst [get_cells -hierarchical *] {
  if {[get_lib_cells -of_objects $inst] eq "NULL" || [rvt_twin $inst] eq ""} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $vt_fast_setup_guard} {
      puts $table "[list [get_full_name $inst]] $slack"
      break
    }
  }
}
close $table
close $report
close $swaps

foreach fast_mode {func shift} {
  set ::env(CFR_SWAP_PASS) fast
  set ::env(CFR_SWAP_MODE) $fast_mode
  exec openroad -no_init -no_splash -threads 4 -exit \
    -log $stage_dir/logs/vt_swap_fast_$fast_mode.log $root/flow/common/vt_swap.tcl > /dev/null
}
