# Lane views for the top: one corner's timing model, and at the slow corner
# the abstract LEF
# Each corner gets a session of its own. With two loaded, the fast model would
# take the slow clock-to-output and hide hold misses at the top.
set corner $::env(CFR_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
source $::env(CFR_ROOT)/flow/common/setup.tcl
source $root/flow/common/clock_report.tcl
set views $::env(CFR_VIEWS)
file mkdir $views

read_db $stage_dir/final.odb
read_parasitics $stage_dir/final.spef
set block [ord::get_db_block]

# The SDC's driving cell is left out. write_timing_model would fold its delay
# into every arc (about 25 ps), and so make hold at the top look better than
# it is.
set source [open $root/constraints/${level}_func.sdc]
set kept {}
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
close $source
set sdc $stage_dir/views_$corner.sdc
set out [open $sdc w]
puts $out [join $kept "\n"]
close $out
set ::clock_tree_built 1
read_constraints $sdc

# The top's tree delays its own registers by the lane's insertion delay
clock_report $views/cfr_lane_${corner}_clock.rpt "[$block getName], $::env(CFR_VARIANT), routed, view at $process (extracted)"

write_timing_model -library_name cfr_lane_$corner -cell_name [$block getName] $views/cfr_lane_$corner.lib
if {$corner ne "slow"} {
  exit
}

# Signals stay on M5 and below. M6 holds the supply straps, which are pins,
# and the top routes between them, so its obstruction is dropped from the
# LEF once the DEF shows no signal wire there.
set signal_top [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
set supply_only {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $signal_top} {
    lappend supply_only [$layer getName]
  }
}
set def [open $stage_dir/final.def]
set in_nets 0
set net ""
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    regexp {^\s*-\s+(\S+)} $line -> net
    foreach layer $supply_only {
      if {[regexp "\\m(ROUTED|NEW)\\s+$layer\\M" $line]} {
        utl::error FLW 81 "signal net $net has wiring on $layer"
      }
    }
  }
}
close $def

# The top's grid joins VDD and VSS only
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND} && [$bterm getName] ni {VDD VSS}} {
    utl::error FLW 82 "supply pin [$bterm getName] on the lane"
  }
}

set raw $views/cfr_lane_occupied.lef
write_abstract_lef -bloat_occupied_layers $raw
set source [open $raw]
set kept {}
set in_obs 0
set skip 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer in $supply_only}]
  }
  if {!($in_obs && $skip)} {
    lappend kept $line
  }
}
close $source
set out [open $views/cfr_lane.lef w]
puts -nonewline $out [join $kept "\n"]
close $out
