# Lane floorplan: outline, bank macros, rows and pins
source $::env(CFR_ROOT)/flow/common/setup.tcl
source $root/flow/common/checks.tcl
source $root/flow/cfr_lane/pins.tcl

read_verilog $::env(CFR_NETLIST)
link_design cfr_lane
read_constraints $root/constraints/cfr_lane_func.sdc

# Outline
# A margin of one row between die and core keeps the outer rails and their
# vias inside the die.
set die [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
set core [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
stage_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set die_box [$block getDieArea]

# Bank macros
# A bank is the 256x64 and the 256x32 that share one chip enable. The two are
# stacked against the north edge, the 256x64 on top. The first bank by name
# goes west in MY and the second east in R0, so both face their pins (all on
# the macro's own west edge, M4) toward the logic between them. The macro
# origin stays on the 48 nm M4 pitch to put every pin on a track.
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_256x64 fakeram7_256x32}} {
    dict lappend banks [[[$inst findITerm ce_in] getNet] getName] $inst
  }
}
set stacks {}
dict for {enable insts} $banks {
  set stack [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $insts]
  if {[llength $stack] != 2 || [[[lindex $stack 0] getMaster] getName] ne "fakeram_256x64"} {
    utl::error FLW 1 "the SRAMs on $enable do not form a bank of one 256x64 and one 256x32"
  }
  lappend stacks $stack
}
if {[llength $stacks] != 2} {
  utl::error FLW 1 "expected two banks, found [llength $stacks]"
}
set stacks [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $stacks]

set pitch [expr {round(0.048 * $dbu)}]
set top_edge [expr {([$core_box yMax] / $pitch) * $pitch}]
foreach stack $stacks orient {MY R0} side {west east} {
  set y $top_edge
  foreach inst $stack {
    set master [$inst getMaster]
    set y [expr {$y - [$master getHeight]}]
    set x [expr {$side eq "west" ? [$core_box xMin] : [$core_box xMax] - [$master getWidth]}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    utl::info FLW 2 "[$inst getName] ([$master getName]) at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient, $side bank"
  }
}
check_macros

# Rows stop short of the macros by the halo, which keeps cells off the
# macro pins and leaves room for the hold buffers on the SRAM inputs.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Each pin sits on a routing track of its layer, at the die edge. M4 and M5
# tracks both run at 48 nm from an offset of 12 nm.
set track [expr {round(0.048 * $dbu)}]
set offset [expr {round(0.012 * $dbu)}]
set depth 0.2
set die_east [expr {[$die_box xMax] / double($dbu)}]
set die_north [expr {[$die_box yMax] / double($dbu)}]

foreach group $pin_groups {
  lassign $group edge layer from to ports

  set names {}
  foreach port $ports {
    if {[$block findBTerm $port] ne "NULL"} {
      lappend names $port
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[scan [$bterm getName] "$port\[%d\]" index] == 1} {
        lappend bits [list $index [$bterm getName]]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 3 "pin table names $port, which is no port of the lane"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }

  set vertical [expr {$edge in {north south}}]
  set length [expr {$vertical ? [$die_box dx] : [$die_box dy]}]
  set size [expr {$vertical ? [list 0.024 $depth] : [list $depth 0.024]}]

  # Free tracks of the span. A pin over the end of an M5 strap pair cost the
  # detailed router about 20 minutes of every lane route, so M5 pins keep a
  # spacing and a half pin width clear of the pairs.
  set tracks {}
  set span [expr {$from == $to ? round(1.5 * $dbu) : 0}]
  set first [expr {int(ceil(($from * $length - $span - $offset) / double($track)))}]
  set last [expr {int(floor(($to * $length + $span - $offset) / double($track)))}]
  for {set index $first} {$index <= $last} {incr index} {
    set along [expr {$index * $track + $offset}]
    if {$layer eq "M5"} {
      lassign $m5_strap width spacing pitch strap_offset
      set pair_start [expr {[$core_box xMin] + round(($strap_offset - $width / 2) * $dbu)}]
      set pair_width [expr {round((2 * $width + $spacing) * $dbu)}]
      set clearance [expr {round(0.084 * $dbu)}]
      set into [expr {($along - $pair_start + $clearance) % round($pitch * $dbu)}]
      if {$into <= $pair_width + 2 * $clearance} {
        continue
      }
    }
    lappend tracks $along
  }
  if {[llength $tracks] < [llength $names]} {
    utl::error FLW 5 "$edge $layer span $from to $to has [llength $tracks] free tracks for [llength $names] pins"
  }
  set step [expr {[llength $names] > 1 ? ([llength $tracks] - 1) / double([llength $names] - 1) : 0}]
  set start 0
  if {[llength $names] == 1} {
    set centre [expr {($from + $to) / 2.0 * $length}]
    set distances [lmap along $tracks {expr {abs($along - $centre)}}]
    set start [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  }
  set index 0
  foreach name $names {
    set along [expr {[lindex $tracks [expr {round($start + $index * $step)}]] / double($dbu)}]
    switch $edge {
      north { set location [list $along [expr {$die_north - $depth / 2}]] }
      south { set location [list $along [expr {$depth / 2}]] }
      west  { set location [list [expr {$depth / 2}] $along] }
      east  { set location [list [expr {$die_east - $depth / 2}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

# The SRAMs block M1 to M4, so no pin on those layers may face one across
# the margin
set reach [expr {round(($macro_halo + 2 * $core_margin) * $dbu)}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set pin [lindex [$bpin getBoxes] 0]
    if {[[$pin getTechLayer] getRoutingLevel] > 4} {
      continue
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$pin xMax] > [$box xMin] - $reach && [$pin xMin] < [$box xMax] + $reach &&
          [$pin yMax] > [$box yMin] - $reach && [$pin yMin] < [$box yMax] + $reach} {
        utl::error FLW 6 "pin [$bterm getName] faces [$inst getName] across the margin"
      }
    }
  }
}

# Every port must have found a place in the table
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 4 "port [$bterm getName] is missing from the pin table"
  }
}

save_stage floorplan
