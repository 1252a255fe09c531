# A release 1.2 stage: the released script CFR_STAGE_SCRIPT with the release
# 1.2 hooks, or the release 1.2 script of the same name where there is one
source [file join [file dirname [info script]] hooks.tcl]
set own [file join [file dirname [info script]] [file tail $::env(CFR_STAGE_SCRIPT)]]
if {[file exists $own]} {
  source $own
} else {
  source $::env(CFR_ROOT)/$::env(CFR_STAGE_SCRIPT)
}
