# Deliberate bad input for the pin comparison: in_data[100] moved one M5
# track (48 nm) east in memory
set bterm [$block findBTerm "in_data\[100\]"]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set step [ord::microns_to_dbu 0.048]
set corners [list [expr {[$box xMin] + $step}] [$box yMin] [expr {[$box xMax] + $step}] [$box yMax]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$corners
$bpin setPlacementStatus PLACED
