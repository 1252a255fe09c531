# Floorplan and scan targets of a placed or routed database

# Rules of the plan ("Floorplan" and "Scan")
set utilization_window {0.49 0.51}
set utilization_cap    0.55
set channel_limit      12.0
set keepout_fraction   0.05
set chain_limit        400
set signal_limit       [dict create cfr_lane M5 cfr_top M7]

# Misses that stand in signoff/pending under floorplan.LEVEL.ITEM are reported
# as open and do not fail the check; a listed item that passes does.
set pending [dict create]
if {[file readable signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(floorplan\.\S+)\s+(.*)$} [string trim $line] -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $handle
}

set passed 0
set failed 0
set open 0
proc item {ok name detail} {
  global passed failed open pending
  set key "floorplan.$::env(CHECK_LEVEL).$name"
  set listed [dict exists $pending $key]
  if {$ok && $listed} {
    incr failed
    puts "FAIL $name: $detail (passes, so its row $key must leave signoff/pending)"
  } elseif {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } elseif {$listed} {
    incr open
    puts "OPEN $name: $detail (pending: [dict get $pending $key])"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed open
  puts "floorplan: $passed passed, $failed failed, $open open"
  exit [expr {$failed > 0}]
}

foreach name {CHECK_LEVEL CHECK_VARIANT CHECK_STAGE CHECK_DB CHECK_PARAMS CHECK_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    item 0 setup "$name is not set"
    finish
  }
}
set level $::env(CHECK_LEVEL)
set variant $::env(CHECK_VARIANT)
set stage $::env(CHECK_STAGE)
if {$level ni {cfr_lane cfr_top} || $variant ni {base strip} || $stage ni {placed routed}} {
  item 0 setup "level $level, variant $variant, stage $stage"
  finish
}
foreach file [concat $::env(CHECK_DB) $::env(CHECK_PARAMS) $::env(CHECK_PINS)] {
  if {![file readable $file]} {
    item 0 setup "cannot read $file"
    finish
  }
}
# The flow's parameters live in their own namespace, so that none can
# replace a rule above
if {[catch {namespace eval params [list source $::env(CHECK_PARAMS)]} message]} {
  item 0 setup "parameters: $message"
  finish
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$block eq "NULL" || [$block getName] ne $level} {
  item 0 setup "$::env(CHECK_DB) does not hold $level"
  finish
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [expr {[$die xMax] - [$die xMin]}]]

# Utilization: cells, taps and macros over the core, fill left out
set area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {$area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
set utilization [expr {$area / ([um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]])}]
set text [format "%.1f%% of the %.1f x %.1f um core" [expr {100 * $utilization}] [um [expr {[$core xMax] - [$core xMin]}]] [um [expr {[$core yMax] - [$core yMin]}]]]
if {$level eq "cfr_top"} {
  item 1 utilization "$text (no target at the top)"
} elseif {$stage eq "placed"} {
  item [expr {$utilization <= $utilization_cap}] utilization "$text, cap [format %.0f [expr {100 * $utilization_cap}]]% at placement"
} else {
  if {$variant eq "base"} {
    lassign $utilization_window low high
    item [expr {$utilization >= $low && $utilization <= $high}] utilization \
      "$text, target [format %.0f [expr {100 * $low}]]% to [format %.0f [expr {100 * $high}]]% routed"
  } else {
    item [expr {$utilization <= $utilization_cap}] utilization "$text, at most [format %.0f [expr {100 * $utilization_cap}]]% routed"
  }
}

# Pin table: the top's rows (pins edge layer first pitch) or the lane's
# groups (edge layer from to ports)
proc expand_pins {spec} {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $spec -> bus low high]} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
    return $names
  }
  return [list $spec]
}

proc bus_pins {port} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string match "${port}\\\[*\\\]" $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# A later table's row replaces an earlier one of the same pins
set rows [dict create]
foreach file $::env(CHECK_PINS) {
  if {[string match *.tcl $file]} {
    source $file
    foreach group $pin_groups {
      lassign $group edge layer from to ports
      set names {}
      foreach port $ports {
        lappend names {*}[bus_pins $port]
      }
      dict set rows [join $ports ,] [list $edge $layer $names span $from $to]
    }
  } else {
    set table [open $file]
    foreach line [split [read $table] "\n"] {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      lassign $line spec edge layer first pitch
      dict set rows $spec [list $edge $layer [expand_pins $spec] step $first $pitch]
    }
    close $table
  }
}

# Pin sides, layers and positions. North and south pins use a vertical
# layer, west and east pins a horizontal one.
set listed {}
dict for {spec row} $rows {
  lassign $row edge layer names kind a b
  set direction [expr {$edge in {north south} ? "VERTICAL" : "HORIZONTAL"}]
  set misses {}
  if {[$tech findLayer $layer] eq "NULL" || [[$tech findLayer $layer] getDirection] ne $direction} {
    lappend misses "$layer is not $direction"
  }
  if {[llength $names] == 0} {
    lappend misses "no such pin"
  }
  set index 0
  foreach name $names {
    lappend listed $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend misses "$name missing"
      continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set on_edge [dict get [list \
      north [expr {[$box yMax] == [$die yMax]}] \
      south [expr {[$box yMin] == [$die yMin]}] \
      west  [expr {[$box xMin] == [$die xMin]}] \
      east  [expr {[$box xMax] == [$die xMax]}]] $edge]
    if {!$on_edge} {
      lappend misses "$name off the $edge edge"
    }
    if {[[$box getTechLayer] getName] ne $layer} {
      lappend misses "$name on [[$box getTechLayer] getName]"
    }
    set along [expr {$edge in {north south} ? [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                            : [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    if {$kind eq "step"} {
      set wanted [expr {$a + $index * $b}]
      if {abs($along - $wanted) > 0.002} {
        lappend misses [format "%s at %.3f, table %.3f" $name $along $wanted]
      }
    } else {
      set length [expr {$edge in {north south} ? $die_width : [um [expr {[$die yMax] - [$die yMin]}]]}]
      if {$along < $a * $length - 0.5 || $along > $b * $length + 0.5} {
        lappend misses [format "%s at %.3f, outside %.3f to %.3f" $name $along [expr {$a * $length}] [expr {$b * $length}]]
      }
    }
    incr index
  }
  item [expr {[llength $misses] == 0}] "pins/$spec" \
    [expr {[llength $misses] ? [join [lrange $misses 0 4] {, }] : "[llength $names] on the $edge edge, $layer"}]
}
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    lappend unlisted [$bterm getName]
  }
}
item [expr {[llength $unlisted] == 0}] pins/table \
  [expr {[llength $unlisted] ? "not in the table: [join [lrange $unlisted 0 9] {, }]" : "every signal pin is listed"}]

# Against the base revision's pin list: north, south and west pins keep
# their layer and place, east pins their layer and height
if {[info exists ::env(CHECK_REFERENCE_PINS)] && $::env(CHECK_REFERENCE_PINS) ne ""} {
  set moved {}
  set compared 0
  set reference [open $::env(CHECK_REFERENCE_PINS)]
  foreach line [split [read $reference] "\n"] {
    if {[llength $line] != 7} {
      continue
    }
    lassign $line name edge layer x0 y0 x1 y1
    incr compared
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend moved "$name missing"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set here [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set same [expr {[lindex $here 0] eq $layer && abs([lindex $here 2] - $y0) < 0.001 && abs([lindex $here 4] - $y1) < 0.001}]
    if {$edge eq "east"} {
      set same [expr {$same && [$box xMax] == [$die xMax]}]
    } else {
      set same [expr {$same && abs([lindex $here 1] - $x0) < 0.001 && abs([lindex $here 3] - $x1) < 0.001}]
    }
    if {!$same} {
      lappend moved "$name now [join $here { }]"
    }
  }
  close $reference
  item [expr {$compared > 0 && [llength $moved] == 0}] pins/reference \
    [expr {[llength $moved] ? [join [lrange $moved 0 4] {, }] : "$compared pins as in $::env(CHECK_REFERENCE_PINS)"}]
}

# North and south pins stay out of the east 5% of the length
if {$level eq "cfr_top"} {
  set keepout_x [expr {[um [$die xMax]] - $keepout_fraction * $die_width}]
  set inside {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {([$box yMax] == [$die yMax] || [$box yMin] == [$die yMin]) && [um [$box xMax]] > $keepout_x} {
          lappend inside [$bterm getName]
        }
      }
    }
  }
  item [expr {[llength $inside] == 0}] keepout \
    [format "east of %.3f um: %s" $keepout_x [expr {[llength $inside] ? [join [lrange $inside 0 9] {, }] : "no north or south pin"}]]
}

# Macros: R0 or MY, SRAMs flush with a core edge, partitions in lane order
# with channels of at most 12 um
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set notes {}
  set ok [expr {$orient in {R0 MY}}]
  if {[string match fakeram* [$master getName]]} {
    set flush {}
    if {[$box xMin] == [$core xMin]} { lappend flush west }
    if {[$box xMax] == [$core xMax]} { lappend flush east }
    if {[$box yMin] == [$core yMin]} { lappend flush south }
    if {[$box yMax] == [$core yMax]} { lappend flush north }
    if {[llength $flush] == 0} {
      set ok 0
      lappend notes "not flush with the core edge"
    } else {
      lappend notes "flush [join $flush {, }]"
    }
  } else {
    lappend partitions [list [$inst getName] [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] $orient]
    if {$orient ne "R0"} {
      set ok 0
      lappend notes "partitions are placed R0"
    } else {
      lappend notes "partition"
    }
  }
  if {![$inst isPlaced]} {
    set ok 0
    lappend notes "not placed"
  }
  item $ok "macro/[$inst getName]" "[$master getName] $orient, [join $notes {, }]"
}

if {[llength $partitions] > 0} {
  set by_name [lsort -dictionary -index 0 $partitions]
  set by_x [lsort -real -index 1 $partitions]
  set order_ok [expr {[lmap p $by_name {lindex $p 0}] eq [lmap p $by_x {lindex $p 0}]}]
  item $order_ok partitions/order "west to east: [join [lmap p $by_x {lindex $p 0}] {, }]"
  set channels [list [format "west %.3f" [expr {[lindex $by_x 0 1] - [um [$die xMin]]}]]]
  set widest [expr {[lindex $by_x 0 1] - [um [$die xMin]]}]
  for {set i 1} {$i < [llength $by_x]} {incr i} {
    set gap [expr {[lindex $by_x $i 1] - [lindex $by_x [expr {$i - 1}] 2]}]
    lappend channels [format "%.3f" $gap]
    set widest [expr {max($widest, $gap)}]
  }
  foreach p $by_x {
    set south [expr {[lindex $p 3] - [um [$die yMin]]}]
    set north [expr {[um [$die yMax]] - [lindex $p 4]}]
    set widest [expr {max($widest, $south, $north)}]
  }
  lappend channels [format "south %.3f, north %.3f" $south $north]
  item [expr {$widest <= $channel_limit}] partitions/channels "[join $channels {, }] um"
}

# Fences: every member of a group inside its region
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set outside {}
  set members 0
  foreach inst [$group getInsts] {
    incr members
    set box [$inst getBBox]
    set inside 0
    foreach boundary [$region getBoundaries] {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] \
          && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend outside [$inst getName]
    }
  }
  item [expr {[llength $outside] == 0}] "fence/[$group getName]" \
    [expr {[llength $outside] ? "outside: [join [lrange $outside 0 4] {, }]" : "$members cells inside"}]
}

# Scan: every flop a scan flop, and once stitched, chains of at most 400 in
# one clock domain each, from a scan input to a scan output
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    lappend flops $inst
  } elseif {[regexp {^DFF|^DHL|^DLL} $name]} {
    incr plain
  }
}
item [expr {$plain == 0}] scan/flops "[llength $flops] scan flops, $plain without scan"

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Walk back from a net through repeaters to what drives it
proc driver_of {net} {
  if {$net eq "NULL"} {
    return {none {}}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {[is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [driver_of [$input getNet]]
        }
      }
    }
    return [list other [$inst getName]]
  }
  return {none {}}
}

set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  if {$net eq "NULL"} {
    return none
  }
  if {[dict exists $clock_roots $net]} {
    return [dict get $clock_roots $net]
  }
  set root "net [$net getName]"
  foreach bterm [$net getBTerms] {
    set root "port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} {
      set input [expr {[string match ICG* $master] ? [$inst findITerm CLK] : "NULL"}]
      if {$input eq "NULL"} {
        foreach candidate [$inst getITerms] {
          if {[$candidate isInputSignal]} {
            set input $candidate
          }
        }
      }
      set root [clock_root [$input getNet]]
    } else {
      set root "pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  dict set clock_roots $net $root
  return $root
}

set stitched 0
set unstitched 0
set next [dict create]
set heads {}
foreach flop $flops {
  set si [[$flop findITerm SI] getNet]
  if {$si eq "NULL"} {
    incr unstitched
    continue
  }
  # SI on the flop's own output is the placeholder before stitching
  lassign [driver_of $si] kind what
  if {$kind eq "flop" && $what eq $flop} {
    incr unstitched
    continue
  }
  incr stitched
  if {$kind eq "flop"} {
    dict lappend next [$what getName] $flop
  } else {
    lappend heads $flop
  }
}

if {$stitched == 0} {
  item 0 scan/chains "not stitched"
} else {
  item [expr {$unstitched == 0}] scan/stitched "$stitched flops on chains, $unstitched left off"
  set seen 0
  set chain 0
  foreach head $heads {
    set length 0
    set domains {}
    set flop $head
    while {1} {
      incr length
      incr seen
      set domain [clock_root [[$flop findITerm CLK] getNet]]
      if {$domain ni $domains} {
        lappend domains $domain
      }
      set successors [expr {[dict exists $next [$flop getName]] ? [dict get $next [$flop getName]] : {}}]
      if {[llength $successors] != 1 || $length > 100000} {
        break
      }
      set flop [lindex $successors 0]
    }
    set branch [expr {[llength $successors] > 1}]
    set ok [expr {$length <= $chain_limit && [llength $domains] == 1 && !$branch}]
    item $ok "scan/chain[incr chain]" \
      "clock [join $domains {, }]; $length flops (limit $chain_limit) from [$head getName] to [$flop getName][expr {$branch ? {, then branches} : {}}]"
  }
  item [expr {$seen == $stitched}] scan/reached "$seen of $stitched stitched flops lie on a chain from a scan input"
}

# Routing layers: no signal above M5 in a partition or M7 at the top
set limit_layer [$tech findLayer [dict get $signal_limit $level]]
set limit_level [$limit_layer getRoutingLevel]
set setting [expr {[info exists params::signal_layers] ? $params::signal_layers \
                   : ([info exists params::routing_layers] ? $params::routing_layers : "")}]
if {$setting eq ""} {
  item 0 layers/setting "the parameter file sets no signal layers"
} else {
  set top_layer [$tech findLayer [lindex [split $setting -] end]]
  item [expr {$top_layer ne "NULL" && [$top_layer getRoutingLevel] <= $limit_level}] layers/setting \
    "signals on $setting, limit [$limit_layer getName]"
}
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
item [expr {[llength $high_pins] == 0}] layers/pins \
  [expr {[llength $high_pins] ? "above [$limit_layer getName]: [join [lrange $high_pins 0 9] {, }]" : "every signal pin on [$limit_layer getName] or below"}]

set routed_nets 0
set high_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getRoutingLevel] > $limit_level} {
      lappend high_nets [$net getName]
      break
    }
  }
}
if {$stage eq "routed" && $routed_nets == 0} {
  item 0 layers/wires "no signal net is routed"
} else {
  item [expr {[llength $high_nets] == 0}] layers/wires \
    [expr {[llength $high_nets] ? "above [$limit_layer getName]: [join [lrange $high_nets 0 9] {, }]" : "$routed_nets routed nets, none above [$limit_layer getName]"}]
}

finish
