# Flow guards shared by the stages and the CI run
# Each returns a list of faults, empty when the design is clean.

# Macros must be placed inside the core, on the manufacturing grid, in R0 or
# MY, and clear of each other
proc macro_faults {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is in [$inst getOrient], not R0 or MY"
    }
    foreach other $placed {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend placed [list $name $x0 $y0 $x1 $y1]
  }
  return $faults
}

proc check_macros {} {
  set faults [macro_faults]
  foreach fault $faults {
    utl::warn FLW 10 $fault
  }
  if {[llength $faults]} {
    utl::error FLW 11 "[llength $faults] illegal macro placements"
  }
}

# Every supply pin of every instance must be on a supply net of its kind
proc supply_faults {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  return $faults
}
