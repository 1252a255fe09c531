# Release 1.1 ECO on a released routed top: OUTPUT_FORMAT and its format flops,
# and the ring reset synchronizer moved into the hub.
# Three sessions. "edit" adds and connects the new cells, moves the
# synchronizer, places and buffers at SS. "hold" repairs hold at FF and puts
# back the released fillers that no new cell covers. "route" reroutes the new
# and changed nets. Released cells other than the synchronizer's three flops
# are locked and marked dont_touch throughout, so only new cells are added,
# sized or moved.
set step $::env(CFR_ECO_STEP)
if {$step eq "hold"} {
  set process FF
}
source $::env(CFR_ROOT)/flow/common/setup.tcl
source $root/flow/$level/back_end.tcl
set ::clock_tree_built 1
file delete $stage_dir/eco_${step}_paths.rpt

# Names of the change, the same in both revisions
set bridge_register {u_config_bridge/output_format$_SDFFE_PN0P_}
set format_register {u_output_stage/format_applied\[@\]$_DFFE_PN_}
set code_register   {u_output_stage/out_data\[@\]$_SDFF_PN0_}
set address_register {u_config_bridge/core_read_addr\[@\]$_DFFE_PP_}
set synchronizer {u_ring_reset_sync/u_sync/meta$_DFF_P_ u_ring_reset_sync/u_sync/data_out$_DFF_P_
                  u_ring_reset_sync/reset_n_out$_DFF_P_}
set format_address 0x0047

# Scan: each new flop follows a released flop of the same unit in its chain
set scan_after [dict create \
  $bridge_register {u_config_bridge/entry_valid$_SDFF_PN0_}]
foreach lane {0 1 2 3} {
  dict set scan_after [string map [list @ $lane] $format_register] \
    [string map [list @ [expr {64 * $lane + 7}]] $code_register]
}

set flop_cell  SDFHx1_ASAP7_75t_L
set logic_flavour L

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 110 "no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 111 "$name/$pin is not connected"
  }
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Released cells and the ECO's own lists
proc eco_file {name} {
  global stage_dir
  return $stage_dir/eco_$name.txt
}

proc read_list {name} {
  set file [open [eco_file $name]]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

# Released nets outside the ECO are dont_touch, and so is every released
# cell that no ECO net enters. A released cell with an input on an ECO net
# stays free, since the resizer buffers no net with a dont_touch load, and
# keep_masters puts back any of them that the repair resized.
proc protect {cells nets} {
  set block [ord::get_db_block]
  set free {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set free [[$iterm getInst] getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    $inst setDoNotTouch [expr {$name ni $cells && ![dict exists $free $name]}]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      $net setDoNotTouch [expr {[$net getName] ni $nets}]
    }
  }
}

proc masters {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [$inst getMaster]
  }
  return $cells
}

proc keep_masters {released cells} {
  set block [ord::get_db_block]
  set count 0
  dict for {name master} $released {
    if {$name in $cells} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] ne $master} {
      puts "released [$inst getName] put back to [$master getName] from [[$inst getMaster] getName]"
      $inst swapMaster $master
      incr count
    }
  }
  return $count
}

proc release {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# Legalization of the ECO's cells alone
proc legalize {cells} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets of the ECO's cells, released ones included
proc eco_nets {cells} {
  set nets {}
  foreach name $cells {
    foreach iterm [[find_inst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

proc report_paths {title cells} {
  global stage_dir step
  set report [open $stage_dir/eco_${step}_paths.rpt a]
  puts $report "== $title"
  foreach name $cells {
    set inst [find_inst $name]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {D QN} {
      set sta_pin [sta::find_pin [$inst getName]/$pin]
      puts $report [format "%-48s %-3s setup %8.1f ps  hold %8.1f ps" [$inst getName] $pin \
        [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
    }
  }
  close $report
}

if {$step eq "edit"} {
  read_db $::env(CFR_ECO_START)
  read_constraints $root/constraints/${level}_func.sdc
  stage_settings
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set eco_cells {}
  set changed_nets {}

  proc add_cell {name master x y} {
    upvar eco_cells eco_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
      utl::error FLW 112 "could not add $name"
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend eco_cells $name
    return $inst
  }

  proc add_net {name} {
    upvar changed_nets changed_nets
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
      utl::error FLW 113 "could not add net $name"
    }
    lappend changed_nets $name
    return $net
  }

  proc attach {inst pin net} {
    upvar changed_nets changed_nets
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    lappend changed_nets [$net getName]
  }

  # Released fillers are taken out, and their places kept
  set fillers [open [eco_file fillers] w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      puts $fillers "[$inst getName] $master [$inst getLocation] [$inst getOrient]"
    }
  }
  close $fillers
  remove_fillers

  # OUTPUT_FORMAT in the bridge, at the address register flops
  set x 0.0
  set y 0.0
  for {set bit 0} {$bit < 16} {incr bit} {
    lassign [inst_centre [find_inst [string map [list @ $bit] $address_register]]] bx by
    set x [expr {$x + $bx / 16.0}]
    set y [expr {$y + $by / 16.0}]
    set address_n($bit) [pin_net [string map [list @ $bit] $address_register] QN]
  }
  set bridge_x $x
  set bridge_y $y

  # Address 0x0047 from the inverted address bits: bits 0, 1, 2 and 6 high
  set ones {}
  set zeros {}
  for {set bit 0} {$bit < 16} {incr bit} {
    if {($format_address >> $bit) & 1} {
      lappend ones $address_n($bit)
    } else {
      lappend zeros $address_n($bit)
    }
  }
  if {[llength $ones] != 4 || [llength $zeros] != 12} {
    utl::error FLW 114 "the decode is built for four set address bits"
  }
  set prefix u_config_bridge/format
  set any_clear [add_cell ${prefix}_address_clear_gate OR4x1_ASAP7_75t_$logic_flavour $x $y]
  foreach pin {A B C D} net $ones {
    attach $any_clear $pin $net
  }
  set any_clear_net [add_net ${prefix}_address_clear]
  attach $any_clear Y $any_clear_net
  set group_nets {}
  foreach group {0 1 2} {
    set and [add_cell ${prefix}_address_set_${group}_gate AND4x1_ASAP7_75t_$logic_flavour $x $y]
    foreach pin {A B C D} net [lrange $zeros [expr {4 * $group}] [expr {4 * $group + 3}]] {
      attach $and $pin $net
    }
    set net [add_net ${prefix}_address_set_$group]
    attach $and Y $net
    lappend group_nets $net
  }
  set set_n [add_cell ${prefix}_address_set_n_gate NAND3x1_ASAP7_75t_$logic_flavour $x $y]
  foreach pin {A B C} net $group_nets {
    attach $set_n $pin $net
  }
  set set_n_net [add_net ${prefix}_address_set_n]
  attach $set_n Y $set_n_net
  set match [add_cell ${prefix}_register_gate NOR2x1_ASAP7_75t_$logic_flavour $x $y]
  attach $match A $any_clear_net
  attach $match B $set_n_net
  set match_net [add_net ${prefix}_register]
  attach $match Y $match_net

  # Write: a valid WRITE entry (kind 1) at the address, pending commit or not
  set valid_n [pin_net {u_config_bridge/entry_valid$_SDFF_PN0_} QN]
  set kind0_n [pin_net {u_config_bridge/entry_kind\[0\]$_DFFE_PP_} QN]
  set kind1_n [pin_net {u_config_bridge/entry_kind\[1\]$_DFFE_PP_} QN]
  set write_kind [add_cell ${prefix}_write_kind_gate NOR2x1_ASAP7_75t_$logic_flavour $x $y]
  attach $write_kind A $valid_n
  attach $write_kind B $kind0_n
  set write_kind_net [add_net ${prefix}_write_kind]
  attach $write_kind Y $write_kind_net
  set write [add_cell ${prefix}_write_gate AND3x1_ASAP7_75t_$logic_flavour $x $y]
  attach $write A $match_net
  attach $write B $write_kind_net
  attach $write C $kind1_n
  set write_net [add_net ${prefix}_write]
  attach $write Y $write_net

  # Register: reset by the bridge's core reset, else loaded on a write. The
  # flop keeps only QN, so the held value comes back inverted.
  set register [add_cell $bridge_register $flop_cell $x $y]
  set register_n [add_net u_config_bridge/output_format_n]
  attach $register QN $register_n
  set data_n [pin_net {u_config_bridge/hub_cfg_data\[0\]$_DFFE_PP_} QN]
  set write_n [add_cell ${prefix}_write_n_gate INVx1_ASAP7_75t_$logic_flavour $x $y]
  attach $write_n A $write_net
  set write_n_net [add_net ${prefix}_write_n]
  attach $write_n Y $write_n_net
  set next_n [add_cell ${prefix}_next_n_gate AO22x1_ASAP7_75t_$logic_flavour $x $y]
  attach $next_n A1 $write_net
  attach $next_n A2 $data_n
  attach $next_n B1 $write_n_net
  attach $next_n B2 $register_n
  set next_n_net [add_net ${prefix}_next_n]
  attach $next_n Y $next_n_net
  set reset [$block findNet hub_reset_n]
  if {$reset eq "NULL"} {
    utl::error FLW 115 "no net hub_reset_n"
  }
  set reset_n [add_cell ${prefix}_reset_gate INVx1_ASAP7_75t_$logic_flavour $x $y]
  attach $reset_n A $reset
  set reset_n_net [add_net ${prefix}_reset]
  attach $reset_n Y $reset_n_net
  set next [add_cell ${prefix}_next_gate NOR2x1_ASAP7_75t_$logic_flavour $x $y]
  attach $next A $next_n_net
  attach $next B $reset_n_net
  set next_net [add_net ${prefix}_next]
  attach $next Y $next_net
  attach $register D $next_net

  # Read-back into bit 0 of the answer, where no hub or log read is waiting
  set answer [$block findNet {u_config_bridge/answer_value\[0\]}]
  if {$answer eq "NULL"} {
    utl::error FLW 116 "no net for bit 0 of the bridge's answer"
  }
  set answer_loads {}
  foreach iterm [$answer getITerms] {
    if {[$iterm isInputSignal]} {
      lappend answer_loads $iterm
    }
  }
  if {[llength $answer_loads] != 1} {
    utl::error FLW 117 "bit 0 of the bridge's answer has [llength $answer_loads] loads, not one"
  }
  lassign [inst_centre [[lindex $answer_loads 0] getInst]] rx ry
  set value [add_cell ${prefix}_value_gate INVx1_ASAP7_75t_$logic_flavour $rx $ry]
  attach $value A $register_n
  set value_net [add_net ${prefix}_value]
  attach $value Y $value_net
  set read [add_cell ${prefix}_read_gate AND4x1_ASAP7_75t_$logic_flavour $rx $ry]
  attach $read A $match_net
  attach $read B $value_net
  attach $read C [pin_net {u_config_bridge/waiting_hub$_SDFFE_PN0P_} QN]
  attach $read D [pin_net {u_config_bridge/waiting_log$_SDFFE_PN0P_} QN]
  set read_net [add_net ${prefix}_read]
  attach $read Y $read_net
  set merge [add_cell ${prefix}_answer_gate OR2x2_ASAP7_75t_$logic_flavour $rx $ry]
  attach $merge A $answer
  attach $merge B $read_net
  set merged [add_net {u_config_bridge/answer_value_format\[0\]}]
  attach $merge Y $merged
  set load [lindex $answer_loads 0]
  $load disconnect
  $load connect $merged

  # Output staging: one format flop a lane, loaded while the lane's valid is
  # low, and an XNOR with its inverted output in front of each code MSB flop
  foreach lane {0 1 2 3} {
    set valid [pin_net u_lane$lane out_valid]
    set codes {}
    set x 0.0
    set y 0.0
    for {set byte 0} {$byte < 8} {incr byte} {
      set code [find_inst [string map [list @ [expr {64 * $lane + 8 * $byte + 7}]] $code_register]]
      lappend codes $code
      lassign [inst_centre $code] cx cy
      set x [expr {$x + $cx / 8.0}]
      set y [expr {$y + $cy / 8.0}]
    }
    set prefix u_output_stage/format_$lane
    set flop [add_cell [string map [list @ $lane] $format_register] $flop_cell $x $y]
    set applied_n [add_net ${prefix}_applied_n]
    attach $flop QN $applied_n
    set valid_n [add_cell ${prefix}_valid_n_gate INVx1_ASAP7_75t_$logic_flavour $x $y]
    attach $valid_n A $valid
    set valid_n_net [add_net ${prefix}_valid_n]
    attach $valid_n Y $valid_n_net
    set next [add_cell ${prefix}_next_gate AOI22x1_ASAP7_75t_$logic_flavour $x $y]
    attach $next A1 $valid
    attach $next A2 $applied_n
    attach $next B1 $valid_n_net
    attach $next B2 $register_n
    set next_net [add_net ${prefix}_next]
    attach $next Y $next_net
    attach $flop D $next_net
    set byte 0
    foreach code $codes {
      lassign [inst_centre $code] cx cy
      set invert [add_cell ${prefix}_msb_${byte}_gate XNOR2x1_ASAP7_75t_$logic_flavour $cx $cy]
      set old [[$code findITerm D] getNet]
      lappend changed_nets [$old getName]
      attach $invert A $old
      attach $invert B $applied_n
      set coded [add_net ${prefix}_msb_$byte]
      attach $invert Y $coded
      attach $code D $coded
      incr byte
    }
  }

  # Clock and scan enable of a new flop from the released flop that it
  # follows in the chain. The chain hop from that flop (through any hold
  # cells) now ends on the new flop, whose output takes the rest of the hop.
  dict for {name previous} $scan_after {
    set flop [find_inst $name]
    set before [find_inst $previous]
    attach $flop CLK [[$before findITerm CLK] getNet]
    attach $flop SE [[$before findITerm SE] getNet]
    # The hop may branch where a hold cell on a functional path shares the
    # flop's output (an output port's path in the strip): every branch of
    # buffers and hold cells is followed, and exactly one scan input must
    # end them.
    set front [list [[$before findITerm QN] getNet]]
    set next_si {}
    set visited {}
    while {[llength $front] > 0 && [llength $next_si] == 0} {
      set onward {}
      foreach net $front {
        if {[$net getName] in $visited} {
          utl::error FLW 118 "no scan input after $previous"
        }
        lappend visited [$net getName]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend next_si $iterm
            set hop $net
          } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend onward [[$inst findITerm Y] getNet]
          }
        }
      }
      set front $onward
    }
    if {[llength $next_si] == 0} {
      utl::error FLW 119 "the scan hop after $previous ends without a scan input"
    }
    if {[llength $next_si] != 1} {
      utl::error FLW 120 "the scan hop after $previous reaches [llength $next_si] scan inputs"
    }
    set next_si [lindex $next_si 0]
    set follower [[$next_si getInst] getName]
    attach $flop SI $hop
    attach [$next_si getInst] SI [[$flop findITerm QN] getNet]
    puts "scan: $previous -> $name -> $follower"
  }

  # The ring reset synchronizer moves into the hub, among the ring node's
  # flops. Its clock and scan enable come from the ring node's and the hub's
  # nearest leaves once placed.
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match u_ring_node/*DFF* [$inst getName]]} {
      lassign [inst_centre $inst] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
      incr count
    }
  }
  set ring_node [list [expr {$x / $count}] [expr {$y / $count}]]
  puts "ring node flops: $count, centre $ring_node"
  set offset 0.0
  foreach name $synchronizer {
    set inst [find_inst $name]
    lappend changed_nets {*}[eco_nets [list $name]]
    $inst setLocation [expr {round(([lindex $ring_node 0] + $offset) * $dbu)}] [expr {round([lindex $ring_node 1] * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend eco_cells $name
    set offset [expr {$offset + 2.0}]
  }

  legalize $eco_cells

  proc nearest_driver {inst pattern} {
    lassign [inst_centre $inst] x y
    set best ""
    set best_distance 1e9
    foreach net [[ord::get_db_block] getNets] {
      if {![string match $pattern [$net getName]]} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [inst_centre [$iterm getInst]] dx dy
          set distance [expr {abs($dx - $x) + abs($dy - $y)}]
          if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
          }
        }
      }
    }
    return $best
  }

  foreach name $synchronizer {
    set inst [find_inst $name]
    set old_clock [[$inst findITerm CLK] getNet]
    attach $inst CLK [nearest_driver $inst clknet_leaf_*_clkring_cluster_net]
    # Scan enable of the nearest hub flop that is not moved
    lassign [inst_centre $inst] x y
    set best_distance 1e9
    foreach other [$block getInsts] {
      if {[[$other getMaster] getName] ne $flop_cell && ![string match SDFH* [[$other getMaster] getName]]} {
        continue
      }
      if {[$other getName] in $synchronizer || [$other getName] in $eco_cells} {
        continue
      }
      lassign [inst_centre $other] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set enable [[$other findITerm SE] getNet]
      }
    }
    attach $inst SE $enable
    puts "moved: $name to [inst_centre $inst], clock [[[$inst findITerm CLK] getNet] getName], scan enable [$enable getName]"
  }

  # The synchronizer's old clock buffers now drive nothing. They stay, since
  # no released cell but the three flops may move or go.
  foreach net [$block getNets] {
    if {[string match clonenet_*_clkring_cluster_net [$net getName]] && [llength [$net getITerms]] == 1} {
      puts "unloaded clock net [$net getName] removed"
      odb::dbNet_destroy $net
    }
  }

  # Buffering and setup on the ECO's nets only
  set changed_nets [lsort -unique [concat $changed_nets [eco_nets $eco_cells]]]
  set file [open [eco_file cells] w]
  puts $file [join $eco_cells "\n"]
  close $file
  set file [open [eco_file nets] w]
  puts $file [join $changed_nets "\n"]
  close $file

  estimate_parasitics -placement
  report_paths "after the edit, SS, placement parasitics" $eco_cells
  set before_repair [masters]
  protect $eco_cells $changed_nets
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $repair_slew_margin -cap_margin 10
  repair_timing -setup -skip_last_gasp
  set_case_analysis 0 [get_ports scan_en]
  keep_masters $before_repair $eco_cells

  # Cells that the repair added join the ECO's
  foreach inst [$block getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
      lappend eco_cells [$inst getName]
    }
  }
  legalize $eco_cells
  set changed_nets [lsort -unique [concat $changed_nets [eco_nets $eco_cells]]]
  set file [open [eco_file cells] w]
  puts $file [join $eco_cells "\n"]
  close $file
  set file [open [eco_file nets] w]
  puts $file [join $changed_nets "\n"]
  close $file
  estimate_parasitics -placement
  report_paths "after buffering and setup repair, SS, placement parasitics" $eco_cells
  release
  save_stage eco_edit
}

if {$step eq "hold"} {
  read_db $stage_dir/eco_edit.odb
  read_constraints $root/constraints/${level}_func.sdc
  stage_settings
  set block [ord::get_db_block]
  set eco_cells [read_list cells]
  set changed_nets [read_list nets]

  estimate_parasitics -placement
  set before_repair [masters]
  protect $eco_cells $changed_nets
  unset_case_analysis [get_ports scan_en]
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
  keep_masters $before_repair $eco_cells

  foreach inst [$block getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
      lappend eco_cells [$inst getName]
    }
  }
  legalize $eco_cells
  set changed_nets [lsort -unique [concat $changed_nets [eco_nets $eco_cells]]]
  estimate_parasitics -placement
  report_paths "after hold repair, FF, placement parasitics" $eco_cells
  release

  # Released fillers return wherever no ECO cell stands. The finish stage
  # fills what is left.
  set taken {}
  foreach name $eco_cells {
    set box [[find_inst $name] getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set removed [open [eco_file fillers_removed] w]
  set kept 0
  foreach line [read_list fillers] {
    lassign $line name master x y orient
    set cell [[ord::get_db] findMaster $master]
    set x1 [expr {$x + [$cell getWidth]}]
    set y1 [expr {$y + [$cell getHeight]}]
    set covered 0
    foreach box $taken {
      lassign $box bx0 by0 bx1 by1
      if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
        set covered 1
        break
      }
    }
    if {$covered} {
      puts $removed $name
      continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }
  close $removed
  global_connect
  set file [open [eco_file cells] w]
  puts $file [join $eco_cells "\n"]
  close $file
  set file [open [eco_file nets] w]
  puts $file [join $changed_nets "\n"]
  close $file
  puts "released fillers put back: $kept"
  save_stage eco_place
}

if {$step eq "route"} {
  read_db $stage_dir/eco_place.odb
  set block [ord::get_db_block]
  set changed_nets [read_list nets]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # A session on a routed database has no global routes to extend: its
  # incremental mode routes none of the new nets, and the detailed router
  # then leaves them open. So every net is routed globally again. The
  # changed nets lose their released wires, and the detailed router starts
  # from the released wires of the others.
  foreach net $changed_nets {
    set net [$block findNet $net]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  pin_access
  global_route -congestion_report_file $stage_dir/eco_congestion.rpt -verbose
  set_thread_count $route_threads

  # A pin without access point (DRT-1231) can stop the router on a net that
  # the ECO did not touch, which starts from its released wires. That net
  # loses its wires and the router runs again. The error that the router
  # raises carries only its code, so the pin is read from the router's
  # messages, which go to a file of their own meanwhile.
  set tries 0
  set messages $stage_dir/eco_route_messages.txt
  while 1 {
    utl::teeFileBegin $messages
    set failed [catch {detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }
    set file [open $messages]
    set text [read $file]
    close $file
    if {![string match *DRT-1231* $message] || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin] || [incr tries] > 4} {
      error $message
    }
    # The router writes the instance's name as the database holds it
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      utl::error FLW 151 "DRT-1231 on $pin, which is not an instance pin on a net"
    }
    utl::info FLW 152 "DRT-1231 on $pin: net [$net getName] loses its wires and the router runs again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed_nets [$net getName]
  }
  file delete $messages
  check_antennas -report_file $stage_dir/antenna.rpt

  # No net may stay open
  set open {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 121 "[llength $open] nets without wires after routing: [lrange $open 0 9]"
  }
  global_connect
  save_stage detail_route
}
