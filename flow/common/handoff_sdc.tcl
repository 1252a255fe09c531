# Constraints of one mode for the chip, as the routed level reads them
set mode $::env(CFR_MODE)

# setup.tcl fixes four threads; keep the count that make passed
set threads [thread_count]
source $::env(CFR_ROOT)/flow/common/setup.tcl
set_thread_count $threads

read_db $stage_dir/final.odb
read_parasitics $stage_dir/final.spef
set ::clock_tree_built 1
read_constraints $root/constraints/${level}_$mode.sdc

# write_sdc resolves every port budget to its reference register and writes
# the clocks as propagated, so the file needs neither the sign-off's helper
# nor the flag that the flow sets after the tree
set handoff $::env(CFR_HANDOFF)
file mkdir $handoff
set raw $stage_dir/handoff_${mode}.sdc
write_sdc -no_timestamp -digits 3 $raw

set block [ord::get_db_block]
set source [open $raw]
set body [read $source]
close $source
set out [open $handoff/${level}_$mode.sdc w]
puts $out "# [$block getName], $::env(CFR_VARIANT) revision, $mode mode, routed (ps, fF)"
puts $out "# Port budgets refer to the register nearest the mean clock arrival at $process."
puts -nonewline $out $body
close $out
file delete $raw
