# Top floorplan: outline, lanes, hub macros, pins and staging fences

source flow/cfr_top/load.tcl
read_top_lefs
read_verilog $::env(TOP_NETLIST)
link_design cfr_top

# Outline
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin $core_margin $core_x1 $core_y1"
source $platform/openRoad/make_tracks.tcl
read_top_constraints
set block [ord::get_db_block]

# Lanes, u_lane0 westmost
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cfr_lane"} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 4} {
  error "expected four cfr_lane instances, found [llength $lanes]: $lanes"
}
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
lassign $lane_grid grid_x grid_y

set lane_y [expr {ceil($south_channel / $grid_y - 1e-6) * $grid_y}]
set north_channel [expr {$die_height - $lane_y - $lane_height}]
if {$north_channel <= 0 || $north_channel > $channel_limit || $lane_y > $channel_limit} {
  error "lane height $lane_height leaves channels of $lane_y (south) and $north_channel (north) um"
}

set x $west_channel
set previous_east {}
foreach name $lanes {
  set x [expr {ceil($x / $grid_x - 1e-6) * $grid_x}]
  if {$previous_east ne {} && $x - $previous_east > $channel_limit} {
    error "channel west of $name is [expr {$x - $previous_east}] um"
  }
  place_macro -macro_name $name -location "$x $lane_y" -orientation R0 -exact
  puts [format "lane %s at %.3f %.3f, %.3f x %.3f um" $name $x $lane_y $lane_width $lane_height]
  set previous_east [expr {$x + $lane_width}]
  set x [expr {$previous_east + $lane_channel}]
}

set hub_x $x
set hub_length [expr {$core_x1 - $hub_x}]
if {$hub_length < $hub_min_length} {
  error "hub is $hub_length um long, less than $hub_min_length"
}
puts [format "hub from %.3f, %.3f um long; channels %.3f north, %.3f south" \
  $hub_x $hub_length $north_channel $lane_y]

# Window and log macros flush with the east core edge, pins facing the hub
# logic to the west, one in each corner so that the ring_out pins between
# them stay open
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 2} {
  error "expected two hub macros, found [llength $srams]: $srams"
}
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set sram_x [expr {$core_x1 - $sram_width}]

# The origins stay on the 48 nm M4 pitch, which puts every pin on a track.
# Off it, the router's pin access wires reached 3 nm into the macros and 21
# shorts stayed after five rounds of detailed routing.
set m4_pitch 0.048
set sram_north [expr {floor(($core_y1 - $sram_height) / $m4_pitch + 1e-6) * $m4_pitch}]
set sram_south [expr {ceil($core_margin / $m4_pitch - 1e-6) * $m4_pitch}]
place_macro -macro_name [lindex $srams 0] -location "$sram_x $sram_north" -orientation R0 -exact
place_macro -macro_name [lindex $srams 1] -location "$sram_x $sram_south" -orientation R0 -exact

# Rows stop one halo short of every macro
foreach name [concat $lanes $srams] {
  [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins from the table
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

set pin_rows {}
set table [open $pin_table]
foreach line [split [read $table] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lappend pin_rows $line
}
close $table

set placed 0
foreach row $pin_rows {
  lassign $row spec edge layer first pitch
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set position $first
  foreach name [expand_pins $spec] {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin table names $name, which cfr_top does not have"
    }
    switch $edge {
      north { set location "$position $die_height"; set size "$width $pin_length" }
      south { set location "$position 0"; set size "$width $pin_length" }
      west  { set location "0 $position"; set size "$pin_length $width" }
      east  { set location "$die_width $position"; set size "$pin_length $width" }
      default { error "unknown edge $edge for $name" }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set position [expr {$position + $pitch}]
    incr placed
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] is not in the pin table"
  }
}
puts "placed $placed pins from $pin_table"

# Pin list for comparing the revisions
set listing [open $build/reports/pins.txt w]
foreach row $pin_rows {
  lassign $row spec edge
  foreach name [expand_pins $spec] {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    puts $listing [format "%s %s %s %.3f %.3f %.3f %.3f" $name $edge [[$box getTechLayer] getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
close $listing

# Staging flops. Each input pin's flop is found from the pin forward through
# at most two gates, and each output pin's flop from the pin backward.
# The same walks serve the broadcast flops below.
proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(DFF|SDF)} [$master getName]]}]
}

proc input_flops {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend flops $inst
    } elseif {$depth > 0 && [is_gate $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[input_flops [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $flops
}

proc output_flops {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend flops $inst
    } elseif {$depth > 0 && [is_gate $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend flops {*}[output_flops [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $flops
}

# An exclusive fence: a region with one box and the group that the placers
# keep inside it
proc fence {name x0 y0 x1 y1} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  return [odb::dbGroup_create $region $name]
}

# Exclusive fences in the outer rows of the channels, under the pins, rows
# whose spans touch sharing one. The inner rows stay free for the repeaters
# of the long buses.
set fence_height [expr {$staging_rows * 0.27}]
set spans {}
foreach row $pin_rows {
  lassign $row spec edge layer first pitch
  if {$edge ni {north south}} {
    continue
  }
  set names [expand_pins $spec]
  set x0 [expr {$first - $pin_region_margin}]
  set x1 [expr {$first + ([llength $names] - 1) * $pitch + $pin_region_margin}]
  lappend spans [list $edge $x0 $x1 $names]
}
set fences {}
foreach span [lsort -index 1 -real $spans] {
  lassign $span edge x0 x1 names
  set merged 0
  for {set i 0} {$i < [llength $fences]} {incr i} {
    lassign [lindex $fences $i] fence_edge fence_x0 fence_x1 fence_names
    if {$fence_edge eq $edge && $x0 <= $fence_x1} {
      lset fences $i [list $edge $fence_x0 [expr {max($x1, $fence_x1)}] [concat $fence_names $names]]
      set merged 1
      break
    }
  }
  if {!$merged} {
    lappend fences [list $edge $x0 $x1 $names]
  }
}

foreach fence $fences {
  lassign $fence edge x0 x1 names
  set flops {}
  foreach name $names {
    set net [[$block findBTerm $name] getNet]
    if {$edge eq "north"} {
      lappend flops {*}[input_flops $net 2]
    } else {
      lappend flops {*}[output_flops $net 2]
    }
  }
  set flops [lsort -unique $flops]
  set region_name [format "staging_%s_%d" $edge [expr {round($x0)}]]
  if {[llength $flops] == 0} {
    error "no staging flop found for the pins of $region_name"
  }
  if {$edge eq "north"} {
    set y0 [expr {$core_y1 - $fence_height}]
    set y1 $core_y1
  } else {
    set y0 $core_margin
    set y1 [expr {$core_margin + $fence_height}]
  }
  set group [fence $region_name $x0 $y0 $x1 $y1]
  foreach inst $flops {
    if {[$inst getGroup] ne "NULL"} {
      error "[$inst getName] serves pins of two fences"
    }
    $group addInst $inst
  }
  puts [format "fence %s: %d pins, %d flops, x %.1f to %.1f" \
    $region_name [llength $names] [llength $flops] $x0 $x1]
}

# Flops that broadcast to the lanes (the core reset repeater, the last gain
# and configuration stages) go to the north end of the middle lane channel,
# so that no lane's north edge pins are more than half the strip away. The
# rest of the channel stays free for the repeaters of the long buses.
proc lane_fanout {net depth} {
  set lanes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "cfr_lane"} {
      lappend lanes [$inst getName]
    } elseif {$depth > 0 && [is_gate $inst] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend lanes {*}[lane_fanout [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $lanes]
}

set middle [expr {[llength $lanes] / 2}]
set middle_x0 [expr {[ord::dbu_to_microns [[[$block findInst [lindex $lanes [expr {$middle - 1}]]] getBBox] xMax]] + $macro_halo}]
set middle_x1 [expr {[ord::dbu_to_microns [[[$block findInst [lindex $lanes $middle]] getBBox] xMin]] - $macro_halo}]
set broadcast_y1 [expr {$lane_y + $lane_height - $macro_halo}]
set broadcast [fence broadcast $middle_x0 [expr {$broadcast_y1 - $broadcast_rows * 0.27}] $middle_x1 $broadcast_y1]
set count 0
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set drives 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set drives [expr {max($drives, [llength [lane_fanout [$iterm getNet] 3]])}]
    }
  }
  if {$drives >= 3} {
    $broadcast addInst $inst
    incr count
  }
}
if {$count == 0} {
  error "no flop broadcasts to the lanes"
}
puts [format "broadcast fence: %d flops, x %.1f to %.1f" $count $middle_x0 $middle_x1]

# Hub logic fenced into the east end, between the lanes and the macros. The
# fence stops at the macros' halo, since the placer would count the macros'
# area as free and stack cells on them.
# In the strip revision the last lane's staging fences reach into the hub,
# so the hub fence gives up their rows as far east as they run.
set hub_x1 [expr {$sram_x - $macro_halo}]
set north_staging_x1 $hub_x
set south_staging_x1 $hub_x
foreach staging $fences {
  lassign $staging edge x0 x1
  if {$x1 > $hub_x} {
    set ${edge}_staging_x1 [expr {max([set ${edge}_staging_x1], $x1)}]
  }
}
if {$north_staging_x1 == $hub_x && $south_staging_x1 == $hub_x} {
  set hub [fence hub $hub_x $core_margin $hub_x1 $core_y1]
} else {
  set south_y1 [expr {$core_margin + $fence_height}]
  set north_y0 [expr {$core_y1 - $fence_height}]
  set hub [fence hub $hub_x $south_y1 $hub_x1 $north_y0]
  set hub_region [$hub getRegion]
  odb::dbBox_create $hub_region [um $south_staging_x1] [um $core_margin] [um $hub_x1] [um $south_y1]
  odb::dbBox_create $hub_region [um $north_staging_x1] [um $north_y0] [um $hub_x1] [um $core_y1]
  puts [format "hub fence leaves the staging rows west of %.1f (north) and %.1f (south)" \
    $north_staging_x1 $south_staging_x1]
}
foreach pattern $hub_patterns {
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "$pattern/*" $name] || [string match "$pattern.*" $name]} {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[$inst getGroup] eq "NULL"} {
        $hub addInst $inst
        incr count
      }
    }
  }
  if {$count == 0} {
    error "hub pattern $pattern matches no cell"
  }
  puts "hub fence: $pattern, $count cells"
}

write_db $build/floorplan.odb
