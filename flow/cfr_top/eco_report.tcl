# Slack of the ECO's paths and clock slew at the ring reset synchronizer, on a
# routed top at one corner: the released top for "before", the ECO'd for "after"
set process $::env(CFR_PROCESS)
source $::env(CFR_ROOT)/flow/common/setup.tcl
read_db $stage_dir/final.odb
read_parasitics $stage_dir/final.spef
set ::clock_tree_built 1
read_constraints $root/constraints/${level}_func.sdc
set block [ord::get_db_block]

proc pin_line {report name pin} {
  set sta_pin [sta::find_pin $name/$pin]
  if {$sta_pin eq "NULL"} {
    puts $report [format "%-52s %-3s %s" $name $pin "absent"]
    return
  }
  puts $report [format "%-52s %-3s setup %8.1f  hold %8.1f  slew %6.1f ps" $name $pin \
    [get_property $sta_pin slack_max] [get_property $sta_pin slack_min] [get_property $sta_pin slew_max]]
}

set report [open $::env(CFR_ECO_REPORT) w]
set top [expr {[file tail $stage_dir] eq "eco" ? "ECO'd" : "released"}]
puts $report "[$block getName], $::env(CFR_VARIANT), $top, func at $process (extracted)"
puts $report ""
puts $report "Ring reset synchronizer, clock pins"
foreach name {u_ring_reset_sync/u_sync/meta$_DFF_P_ u_ring_reset_sync/u_sync/data_out$_DFF_P_
              u_ring_reset_sync/reset_n_out$_DFF_P_} {
  pin_line $report $name CLK
}
puts $report ""
puts $report "Format register and format flops"
pin_line $report {u_config_bridge/output_format$_SDFFE_PN0P_} D
foreach lane {0 1 2 3} {
  pin_line $report "u_output_stage/format_applied\\\[$lane\\\]\$_DFFE_PN_" D
}
puts $report ""
puts $report "Code flops behind the format XNORs, and the answer bit"
set worst_setup 1e9
set worst_hold 1e9
foreach lane {0 1 2 3} {
  for {set byte 0} {$byte < 8} {incr byte} {
    set sta_pin [sta::find_pin "u_output_stage/out_data\\\[[expr {64 * $lane + 8 * $byte + 7}]\\\]\$_SDFF_PN0_/D"]
    set worst_setup [expr {min($worst_setup, [get_property $sta_pin slack_max])}]
    set worst_hold [expr {min($worst_hold, [get_property $sta_pin slack_min])}]
  }
}
puts $report [format "%-56s setup %8.1f  hold %8.1f ps" "32 MSB code flops, worst" $worst_setup $worst_hold]
pin_line $report {u_config_bridge/u_queue/answer_data\[0\]$_DFFE_PP_} D
puts $report ""
puts $report [format "%-56s setup %8.1f  hold %8.1f ps" "whole top" [worst_slack -max] [worst_slack -min]]
close $report
