# Pin order of the routed level: name, edge, layer and position along the edge
read_db $::env(CFR_DIR)/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set edge_order {north 0 east 1 south 2 west 3}

set rows {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } else {
    utl::error FLW 90 "pin [$bterm getName] does not reach the die edge"
  }
  lappend rows [list [$bterm getName] $edge [[$box getTechLayer] getName] \
    $position [dict get $edge_order $edge]]
}

# North and south run west to east, west and east south to north
set rows [lsort -real -index 3 [lsort -dictionary -index 0 $rows]]
set rows [lsort -integer -index 4 $rows]

file mkdir $::env(CFR_HANDOFF)
set out [open $::env(CFR_HANDOFF)/[$block getName].pins w]
puts $out "# [$block getName], $::env(CFR_VARIANT) revision: pin, edge, layer, centre along the edge (um from the die origin)"
puts $out [format "# die %.3f %.3f %.3f %.3f" {*}[lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($corner) / $dbu}
}]]
foreach row $rows {
  lassign $row name edge layer position
  puts $out [format "%-20s %-6s %-3s %10.3f" $name $edge $layer $position]
}
close $out
puts "[llength $rows] pins in $::env(CFR_HANDOFF)/[$block getName].pins"
