# Wire estimates of a level's global-routed database for the RC fit
# Every estimate is linear in the layer values, so one estimate per layer
# with 1 kohm/um and 1 fF/um on that layer alone, and almost nothing
# elsewhere, gives each net's length on that layer as the estimator sees it.
# Environment: the stages' own (CFR_ROOT, CFR_LEVEL, CFR_VARIANT, CFR_DIR,
# and CFR_LANE_VIEWS at the top), RC_OUT (folder), and RC_TABLE, the
# calibrated table, whose estimates are then written as well. With
# RC_ROUTED_DB the session lists the routed length per layer and the vias
# of every net of that database instead (routed.tsv).
set out $::env(RC_OUT)
file mkdir $out

if {[info exists ::env(RC_ROUTED_DB)]} {
  read_db $::env(RC_ROUTED_DB)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set metals {}
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend metals [$layer getName]
    } elseif {[$layer getType] eq "CUT" && [regexp {^V[1-9]$} [$layer getName]]} {
      lappend cuts [$layer getName]
    }
  }
  set listing [open $out/routed.tsv w]
  puts $listing [join [concat net $metals $cuts] "\t"]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set length [dict create]
    set vias [dict create]
    $decoder begin [$net getWire]
    set last ""
    while {1} {
      set code [$decoder next]
      if {$code == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {$last ne ""} {
          dict incr length $layer [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
      } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$code == $odb::dbWireDecoder_VIA ? [[$decoder getVia] getTechVia] : [$decoder getTechVia]}]
        # Vias are counted by the cut under their top layer
        if {$via eq "NULL" || ![regexp {^M([0-9])$} [[$via getTopLayer] getName] -> top]} {
          utl::error FLW 130 "via of unknown cut on [$net getName]"
        }
        dict incr vias V[expr {$top - 1}]
        set layer [[$decoder getLayer] getName]
      }
    }
    set row [list [$net getName]]
    foreach metal $metals {
      lappend row [expr {[dict exists $length $metal] ? [dict get $length $metal] / double($units) : 0}]
    }
    foreach cut $cuts {
      lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
    }
    puts $listing [join $row "\t"]
  }
  close $listing
  exit
}

set process SS
source $::env(CFR_ROOT)/flow/common/setup.tcl
set ::clock_tree_built 1
load_stage global_route_hold

set tech [ord::get_db_tech]
set block [ord::get_db_block]

# Nets and their kinds
set listing [open $out/nets.tsv w]
puts $listing "net\ttype\tpins"
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  puts $listing "[$net getName]\t$type\t$pins"
}
close $listing

# Layers and cuts of the kit
set metals {}
set cuts {}
foreach layer [$tech getLayers] {
  switch [$layer getType] {
    ROUTING { lappend metals [$layer getName] }
    CUT {
      if {[regexp {^V[1-9]$} [$layer getName]]} {
        lappend cuts [$layer getName]
      }
    }
  }
}

proc clear_rc {} {
  global metals cuts
  foreach layer $metals {
    set_layer_rc -layer $layer -resistance 1e-10 -capacitance 1e-10
  }
  foreach cut $cuts {
    set_layer_rc -via $cut -resistance 1e-10
  }
}

# Unit estimates per layer on the global routes
regexp {^M([0-9])-M([0-9])$} $routing_layers -> first last
set sweep M1
for {set index $first} {$index <= $last} {incr index} {
  lappend sweep M$index
}
set started [clock seconds]
foreach layer $sweep {
  clear_rc
  set_layer_rc -layer $layer -resistance 1 -capacitance 1
  estimate_parasitics -global_routing -spef_file $out/unit_$layer.spef
}

# Vias alone, at the platform's resistance
clear_rc
source $platform/setRC.tcl
foreach layer $metals {
  set_layer_rc -layer $layer -resistance 1e-10 -capacitance 1e-10
}
estimate_parasitics -global_routing -spef_file $out/unit_vias.spef

# Steiner lengths. The clock estimate is given twice the signal value, so
# that the ratio shows which nets the estimator takes for clock nets.
set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock -resistance 1 -capacitance 1
estimate_parasitics -placement -spef_file $out/unit_steiner.spef
set_wire_rc -clock -resistance 2 -capacitance 2
estimate_parasitics -placement -spef_file $out/unit_steiner_clock.spef

# Platform estimates, as the stages make them
stage_settings
estimate_parasitics -global_routing -spef_file $out/platform_global_route.spef
estimate_parasitics -placement -spef_file $out/platform_placement.spef

# Calibrated estimates
if {[info exists ::env(RC_TABLE)] && $::env(RC_TABLE) ne ""} {
  source $::env(RC_TABLE)
  layer_rc_$level
  estimate_parasitics -global_routing -spef_file $out/calibrated_global_route.spef
  estimate_parasitics -placement -spef_file $out/calibrated_placement.spef
}

set summary [open $out/dump.txt w]
puts $summary "database $stage_dir/global_route_hold.odb"
puts $summary "level $level"
puts $summary "routing_layers $routing_layers"
puts $summary "clock_layers $clock_layers"
puts $summary "sweep $sweep"
puts $summary "seconds [expr {[clock seconds] - $started}]"
close $summary
