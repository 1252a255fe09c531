# Lane of release 1.2, strip revision: the released strip's outline
source [file join [file dirname [info script]] strip.tcl]
source [file join [file dirname [info script]] power_settings.tcl]
