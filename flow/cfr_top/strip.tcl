# Top floorplan parameters, strip revision: the base less the east 5% of its length

source [file join [file dirname [info script]] base.tcl]

# The pins stay where the base put them. The narrower lanes and the hub
# move west, so the lane buses reach partitions that no longer sit under
# their pins.
set die_width [expr {0.95 * $die_width}]

# The strip starts from the base's stitched netlist, written flat
source [file join [file dirname [info script]] .. .. scripts netlist_frozen restore_names.tcl]
