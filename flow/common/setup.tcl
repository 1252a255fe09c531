# Libraries, parameters and database handling shared by every stage
set root $::env(CFR_ROOT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Kit views at one corner a session, as sign-off reads them: SS, or FF where
# a stage sets process before sourcing this file. define_corners is avoided
# also because this OpenSTA then ignores set_input_transition and drives
# every such input through a weak resistance (78 ps of slew at SS).
# Synthesis maps to LVT and RVT, and setup repair may add SLVT. The first
# flavour gives the taps and ties.
set flavours {L R SL}
set macros {fakeram_256x64 fakeram7_256x32}
if {![info exists process]} {
  set process SS
}
# Slew margin of repair at global routing (%), where a level sets none
set repair_slew_margin 20

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
set views_corner [dict get {SS slow FF fast TT typical} $process]

# The top reads the routed lane's abstract and its view of this corner
set level_name [expr {[info exists ::env(CFR_LEVEL)] ? $::env(CFR_LEVEL) : ""}]
if {$level_name eq "cfr_top"} {
  read_lef $::env(CFR_LANE_VIEWS)/cfr_lane.lef
}

source $platform/liberty_suppressions.tcl
foreach flavour $flavours {
  set tag ${flavour}VT
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${tag}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${tag}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib
}
# The SRAMs have a typical view only, which serves every corner
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {$level_name eq "cfr_top"} {
  read_liberty $::env(CFR_LANE_VIEWS)/cfr_lane_$views_corner.lib
}

# Level and variant parameters
if {[info exists ::env(CFR_VARIANT)]} {
  set level $::env(CFR_LEVEL)
  set stage_dir $::env(CFR_DIR)
  source $root/flow/$level/$::env(CFR_VARIANT).tcl
}

# Constraints are read strictly. Every STA warning while the SDC is read, such
# as a get_ports that matches nothing, stops the stage.
proc read_constraints {file} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    utl::error STA $id $message
  }
  try {
    read_sdc $file
  } finally {
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
  }
}

# Settings that the database does not keep
proc stage_settings {} {
  global platform routing_layers clock_layers
  source $platform/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops power grid
  # analysis; these are the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  # Clock wires are estimated on the highest clock layer (M5 in the lane, M7
  # at the top), whose resistance is a third of the platform's estimate
  set_wire_rc -clock -layer [lindex [split $clock_layers -] end]
  set_routing_layers -signal $routing_layers -clock $clock_layers
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
}

# Slew and capacitance repair on global routing parasitics. A level may name
# layers whose wires extract heavier than the platform's estimate in places
# (repair_layer_caps: layer and fF/um). repair_design then sees those layers
# at that capacitance, and timing repair after it sees the platform's again,
# so that hold is not judged on slowed wires.
proc repair_design_routed {args} {
  global repair_layer_caps
  if {![info exists repair_layer_caps]} {
    repair_design {*}$args
    return
  }
  foreach {layer cap} $repair_layer_caps {
    set_layer_rc -layer $layer -capacitance $cap
  }
  estimate_parasitics -global_routing
  repair_design {*}$args
  stage_settings
  estimate_parasitics -global_routing
}

# Hold repair at the SRAMs' inputs with more margin than elsewhere: a level
# may set macro_hold_uncertainty (ps), the hold uncertainty on the SRAMs'
# clock pins for the rest of the session. It takes the place of the clock's
# own, and only repair sees it; a level that sets none keeps the SDC's.
proc macro_hold_settings {} {
  global macro_hold_uncertainty macros
  if {![info exists macro_hold_uncertainty]} {
    return
  }
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    if {[get_property $cell ref_name] ni $macros} {
      utl::error FLW 99 "[get_full_name $cell] is an SRAM of no known kind"
    }
    lappend pins [get_pins [get_full_name $cell]/clk]
  }
  if {[llength $pins] == 0} {
    utl::error FLW 100 "no SRAM clock pin for the hold margin"
  }
  set_clock_uncertainty -hold $macro_hold_uncertainty $pins
  utl::info FLW 101 "hold uncertainty $macro_hold_uncertainty ps on [llength $pins] SRAM clock pins"
}

# Parasitics of a level read from a flat netlist (the strip's), where a name
# such as u_writer/_175_ is one name and not a path. read_spef would take its
# divider for hierarchy and leave most nets without parasitics, so the
# dividers are escaped while the file is read and restored after.
proc read_parasitics {file} {
  set block [ord::get_db_block]
  set renamed {}
  if {[llength [$block getModInsts]] == 0} {
    foreach object [concat [$block getInsts] [$block getNets]] {
      set name [$object getName]
      if {[string first / $name] >= 0} {
        $object rename [string map [list \x01 \\/] [string map {/ \\/} [string map [list \\/ \x01] $name]]]
        lappend renamed $object $name
      }
    }
  }
  read_spef $file
  foreach {object name} $renamed {
    $object rename $name
  }
}

proc load_stage {name} {
  global stage_dir root level
  read_db $stage_dir/$name.odb
  read_constraints $root/constraints/${level}_func.sdc
  stage_settings
}

proc save_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb
}
