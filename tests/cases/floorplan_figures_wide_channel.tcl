# Deliberate bad input for the floorplan figures: u_lane1 moved 3.6 um east
# in memory, which widens the channel west of it to about 14 um
if {$level eq "cfr_top"} {
  set lane [$block findInst u_lane1]
  set box [$lane getBBox]
  $lane setPlacementStatus PLACED
  $lane setLocation [expr {[$box xMin] + round(3.6 * $dbu)}] [$box yMin]
}
