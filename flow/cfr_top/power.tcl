# Top of release 1.2, base revision: the released outline and settings
source [file join [file dirname [info script]] base.tcl]
source [file join [file dirname [info script]] power_settings.tcl]
