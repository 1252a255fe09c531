# Power of a signed-off level after single edits, with the sign-off's own
# parasitics and activity and no timing repair
# Environment: WHAT_IF_SIGNOFF (the level's sign-off folder under
# build/signoff) and WHAT_IF_EDIT, one of flops_rvt, clock_rvt,
# leaves_x6f, leaves_x4f, no_dummy_loads. The figures are estimates.
set signoff $::env(WHAT_IF_SIGNOFF)
foreach flavour {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_*] 0]
  }
}
foreach macro [glob $signoff/power/macro*.lib] {
  read_liberty $macro
}
read_db $signoff/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $signoff/parasitics/TT.spef] 1]
read_spef $signoff/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
namespace eval ::so {}
source $signoff/activity/activity.tcl

proc total {label} {
  with_output_to_variable text {
    report_power
  }
  regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts
  puts [format "%-24s %.3f mW" $label [expr {$watts * 1e3}]]
}

proc swap {cells from to} {
  foreach inst $cells {
    set name [get_property $inst ref_name]
    replace_cell $inst [lindex [get_lib_cells */[string map [list $from $to] $name]] 0]
  }
}

total before
switch $::env(WHAT_IF_EDIT) {
  flops_rvt {
    swap [get_cells -hierarchical -filter "ref_name =~ SDF*_L"] _L _R
  }
  clock_rvt {
    swap [get_cells -hierarchical clkbuf*] _L _R
  }
  leaves_x6f {
    foreach inst [get_cells -hierarchical clkbuf_leaf*] {
      replace_cell $inst [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]
    }
  }
  leaves_x4f {
    foreach inst [get_cells -hierarchical clkbuf_leaf*] {
      replace_cell $inst [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
    }
  }
  no_dummy_loads {
    foreach inst [get_cells -hierarchical clkload*] {
      set pin [get_pins [get_full_name $inst]/A]
      disconnect_pin [get_nets -of_objects $pin] $pin
    }
  }
}
total "after $::env(WHAT_IF_EDIT)"
