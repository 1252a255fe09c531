# A release 1.2 stage: its own script where it has one, else the released
# script of the same name, with the release 1.2 hooks
source [file join [file dirname [info script]] hooks.tcl]
set own [file join [file dirname [info script]] $::env(CFR_STAGE).tcl]
if {[file exists $own]} {
  source $own
} else {
  source $::env(CFR_ROOT)/flow/common/$::env(CFR_STAGE).tcl
}
