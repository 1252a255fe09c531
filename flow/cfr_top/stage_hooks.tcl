# Commands of the top's back-end stages, wrapped by stage (CFR_STAGE, from
# top.mk and eco_top.mk). Release 1.2's levels wrap the same commands in
# flow/power/hooks.tcl and do not take these.

if {![info exists ::env(CFR_STAGE)] || $::env(CFR_VARIANT) ni {base strip} || [info commands top_repair_timing] ne ""} {
  return
}

# Port paths: hold repaired once, at FF on global routing parasitics
# The port budgets count from the register nearest the mean clock arrival,
# which each session picks afresh. When the stages before it repaired the
# input ports' paths too, each one added a delay cell against its own
# reference (three HB4xp67 on in_data paths, 330 ps at SS), and setup at SS
# failed on them. The stages before it leave the data ports' paths out:
# paths from the sample and ring inputs, and paths to the outputs. Scan
# inputs are timed at the tester's 10 ps and stay in every stage.
proc top_data_ports {} {
  return [list [get_ports {in_valid in_start in_data[*] ring_in_data[*] ring_in_frame}] [all_outputs]]
}

if {$::env(CFR_STAGE) in {cts hold global_route}} {
  rename repair_timing top_repair_timing
  proc repair_timing {args} {
    if {"-hold" ni $args} {
      return [top_repair_timing {*}$args]
    }
    lassign [top_data_ports] inputs outputs
    set_false_path -hold -from $inputs
    set_false_path -hold -to $outputs
    set result [top_repair_timing {*}$args]
    unset_path_exceptions -hold -from $inputs
    unset_path_exceptions -hold -to $outputs
    utl::info FLW 150 "hold repair left the data ports' paths to the FF stage of global routing"
    return $result
  }
}

# Worst path first in the Vt swaps
# find_timing_paths gives one path for each path group, in group order, and
# the swaps take the first as the worst. At the top the ring reset's max
# delay is a group of its own ahead of clk, so the setup swaps looked at that
# path alone and stopped at once.
if {$::env(CFR_STAGE) eq "vt_swap"} {
  rename find_timing_paths top_find_timing_paths
  proc find_timing_paths {args} {
    return [lsort -command top_compare_slack [top_find_timing_paths {*}$args]]
  }
  proc top_compare_slack {first second} {
    return [expr {[$first slack] < [$second slack] ? -1 : [$first slack] > [$second slack]}]
  }
}
