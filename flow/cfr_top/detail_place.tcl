# Legal placement

source flow/cfr_top/load.tcl
read_db $build/repair.odb
read_top_constraints
set block [ord::get_db_block]

# Release the hub fence. Global placement has kept the hub logic inside it,
# but the legalizer's group mode then moves those cells 20 um on average and
# adds three quarters to the wire length. Without the fence they move less
# than half a micron and stay in the hub.
set hub [$block findRegion hub]
foreach group [$hub getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $hub

# Repair buffers join no group, and the legalizer would push those that sit
# inside a fence out of it, up to the hub's width away. Each joins the fence
# it sits in.
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        incr joined
        break
      }
    }
    if {[$inst getGroup] ne "NULL"} {
      break
    }
  }
}
puts "$joined repair cells joined the fence they sit in"

# Repair puts buffers where the bus routes cross the lanes, up to half a
# lane height from the nearest row, farther than the legalizer's default
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

write_db $build/detail_place.odb
