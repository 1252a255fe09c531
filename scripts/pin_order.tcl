# Pin order of a level: every signal pin with its edge, layer and centre along
# the edge (um from the die origin), in the hand-off's columns. North and south
# run west to east, west and east south to north. The first line gives the die.
#
# PINS_DB names the database and PINS_OUT the file. PINS_EDIT, if set, is
# sourced after reading, for the bad cases.

read_db $::env(PINS_DB)
set block [ord::get_db_block]

if {[info exists ::env(PINS_EDIT)] && $::env(PINS_EDIT) ne ""} {
  source $::env(PINS_EDIT)
}

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [llength [[lindex $bpins 0] getBoxes]] == 0} {
    lappend rows [list [$bterm getName] none none 0]
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  set along [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  lappend rows [list [$bterm getName] $edge [[$box getTechLayer] getName] [um $along]]
}

set rank {north 0 east 1 south 2 west 3 inside 4 none 5}
set rows [lsort -command {apply {{a b} {
  upvar rank rank
  set order [expr {[dict get $rank [lindex $a 1]] - [dict get $rank [lindex $b 1]]}]
  if {$order == 0} {
    set order [expr {[lindex $a 3] < [lindex $b 3] ? -1 : [lindex $a 3] > [lindex $b 3] ? 1 : 0}]
  }
  return $order
}}} $rows]

set out [open $::env(PINS_OUT) w]
puts $out "# die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] from $::env(PINS_DB)"
foreach row $rows {
  puts $out [format "%-20s %-6s %-3s %10.3f" {*}$row]
}
close $out
puts "pin order: [llength $rows] pins written to $::env(PINS_OUT)"
