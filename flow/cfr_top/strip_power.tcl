# Top of release 1.2, strip revision: the released strip's outline
source [file join [file dirname [info script]] strip.tcl]
source [file join [file dirname [info script]] power_settings.tcl]

# The strip's ECO'd top closed with +34.1 ps of setup at SS
hold_setting vt_swap_margin 36
