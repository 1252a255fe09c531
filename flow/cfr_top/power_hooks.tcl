# Top hooks of release 1.2

# Slew misses after routing
# Extraction lumps the capacitance of a long straight M6 run at its far
# end, so the slew there ends about twice the estimate. In top trial 14 a
# BUFx5 drove 200 um of M6 to u_lane3/cfg_data[7], estimated at 0.15 ns on
# the platform's values and extracted at 0.35 (limit 0.32), and a BUFx16f
# in its place read 0.30. Buffers placed at the hold stage for such nets
# moved the input ports' hold cells and cost 28 ps of setup there (top
# trials 16 and 18), so the miss is mended on the routed database instead.
# Ahead of the finish stage's fill, each buffer that drives a pin over its
# slew limit on the vt_swap stage's extraction takes a BUFx16f; the other
# cells are locked while it is legalized, and the nets of every cell that
# changed are routed again.
if {[info exists ::env(CFR_STAGE_SCRIPT)] && [string match */finish.tcl $::env(CFR_STAGE_SCRIPT)] && [info commands top_filler_placement] eq ""} {
  rename filler_placement top_filler_placement
  proc filler_placement {args} {
    mend_slew_misses
    top_filler_placement {*}$args
  }
}

proc mend_slew_misses {} {
  global stage_dir
  set block [ord::get_db_block]
  set report [open $stage_dir/slew_eco.rpt w]
  read_parasitics $stage_dir/detail_route.spef
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      utl::error FLW 139 "slew miss at $name: no such pin"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [[$cell getMaster] getName]
      puts $report "$name $slew ps, driven by [$cell getName] ($master)"
      if {[regexp {^BUFx[2-6]f?_} $master]} {
        dict set drivers [$cell getName] $cell
      } else {
        utl::warn FLW 137 "slew miss at $name is driven by $master, left as it is"
      }
    }
  }
  puts $report "[dict size $drivers] buffers take BUFx16f_ASAP7_75t_L"
  if {[dict size $drivers] == 0} {
    close $report
    return
  }

  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $drivers [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  dict for {name cell} $drivers {
    $cell swapMaster $strong
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    puts $report "changed: $name [[$inst getMaster] getName] at [$inst getLocation]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ni $nets} {
        lappend nets [$net getName]
      }
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $report "[llength $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/slew_eco_drc.rpt -verbose 1
  set markers 0
  if {[file exists $stage_dir/slew_eco_drc.rpt]} {
    set drc [open $stage_dir/slew_eco_drc.rpt]
    set markers [regexp -all {violation type:} [read $drc]]
    close $drc
  }
  puts $report "detailed routing violations $markers"
  close $report
  global_connect
}
