# Lane views for the top: the abstract LEF and one corner's timing model

set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set views $::env(LANE_VIEWS)
file mkdir $views

# One corner a session. With two loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the top.
set flavour [dict get {slow SS fast FF} $corner]
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{R,L,SL}VT_${flavour}_nldm_*.lib*]] {
  if {[string match *_250407.lib* $lib]} {
    continue
  }
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(LANE_ODB)
set block [ord::get_db_block]

# The lane's SDC without set_driving_cell, which write_timing_model would
# fold into every arc (about 25 ps) and so make hold at the top look better
# than it is
set source [open $::env(LANE_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set sdc $views/cfr_lane_views.sdc
set out [open $sdc w]
puts $out [join $kept "\n"]
close $out
puts "dropped $dropped set_driving_cell commands from $::env(LANE_SDC)"
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $sdc

source $platform/setRC.tcl
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
  read_spef $::env(LANE_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name cfr_lane_$corner -cell_name cfr_lane $views/cfr_lane_$corner.lib
puts "wrote $views/cfr_lane_$corner.lib, clock tree [expr {$::clock_tree_built ? {built} : {ideal}}]"

if {$corner ne "slow"} {
  exit
}

# The partition routes signals on M1 to M5 only. M6 holds its supply straps,
# which are pins, so the top may route between them. Make sure nothing else
# sits there before opening the layer.
set signal_top [[ord::get_db_tech] findLayer M5]
set supply_only {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$signal_top getRoutingLevel]} {
    lappend supply_only [$layer getName]
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] in $supply_only} {
      error "signal net [$net getName] has wiring on [[$shape getTechLayer] getName]"
    }
  }
}

# The top's grid joins VDD and VSS only. A constant that the netlist left as
# a supply net would become a supply pin that nothing feeds.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND} && [$bterm getName] ni {VDD VSS}} {
    error "supply pin [$bterm getName] on the lane"
  }
}

set raw $views/cfr_lane_full_obs.lef
write_abstract_lef -bloat_occupied_layers $raw

set source [open $raw]
set lines [split [read $source] "\n"]
close $source
set kept {}
set in_obs 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer in $supply_only}]
  }
  if {$in_obs && $skip} {
    continue
  }
  lappend kept $line
}
set out [open $views/cfr_lane.lef w]
puts $out [join $kept "\n"]
close $out
puts "wrote $views/cfr_lane.lef, obstructions removed on $supply_only"
