# Lane outline for the strip revision: same height, at most 55% utilization
source [file join [file dirname [info script]] base.tcl]
set core_width [format %.3f [expr {round($core_width * 50.0 / 55.0 / 0.054) * 0.054}]]
