# Lane outline for the strip revision: same height, at most 55% utilization
# The base lane routes at up to 51%, so the strip's core is sized for 52% of
# the base's to leave room under 55%.
source [file join [file dirname [info script]] base.tcl]
set core_width [format %.3f [expr {ceil($core_width * 50.0 / 52.0 / 0.054) * 0.054}]]

# The strip starts from the base's stitched netlist, written flat
source [file join [file dirname [info script]] .. .. scripts netlist_frozen restore_names.tcl]
