# Static drop of the top's grid, traced by layer
#
#   QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads 4 scripts/ir_trace.tcl
#
# IR_DB, IR_SOURCES (the pdn stage's power_sources.toml) and IR_OUT are
# required; IR_POWER is the sign-off's power/instances.tsv. The drop maps
# come from the GUI's heat map, so the script runs with -gui and exits itself.

if {[catch {

set db_file  $::env(IR_DB)
set out      $::env(IR_OUT)
set lane_mw  [expr {[info exists ::env(IR_LANE_MW)] ? $::env(IR_LANE_MW) : 49.82}]
set sram_mw  [expr {[info exists ::env(IR_SRAM_MW)] ? $::env(IR_SRAM_MW) : 6.0}]
set nets     [expr {[info exists ::env(IR_NETS)] ? $::env(IR_NETS) : {VDD VSS}}]
set supply   0.7
set map_layers {M9 M8 M7 M6}
file mkdir $out

read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sheet and cut resistances of the kit, as the sign-off reads them
foreach {layer ohms} {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
} {
  [$tech findLayer $layer] setResistance $ohms
}

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cfr_lane"} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]

# M6-M7 vias on each lane's supply pins
proc pin_boxes {inst net_name layer_name} {
  set boxes {}
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net_name} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  return $boxes
}

set summary [open $out/vias.txt w]
puts $summary [format "%-8s %-4s %6s %12s %10s" lane net pins "pins_reached" "m6_m7_vias"]
foreach inst $lanes {
  foreach net_name {VDD VSS} {
    set pins [pin_boxes $inst $net_name M6]
    set hits [lrepeat [llength $pins] 0]
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getBlockVia] }
        if {[[$via getBottomLayer] getName] ne "M6"} continue
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set index 0
        foreach pin $pins {
          lassign $pin x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            incr vias
            lset hits $index [expr {[lindex $hits $index] + 1}]
            break
          }
          incr index
        }
      }
    }
    set reached [llength [lsearch -all -not -exact $hits 0]]
    puts $summary [format "%-8s %-4s %6d %12d %10d" [$inst getName] $net_name [llength $pins] $reached $vias]
  }
}
close $summary
puts [read [open $out/vias.txt]]

# Instance power: the sign-off's table where given, lanes and SRAMs added
set scene [sta::cmd_scene]
set power {}
if {[info exists ::env(IR_POWER)]} {
  set table [open $::env(IR_POWER)]
  gets $table
  while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    dict set power [lindex $fields 0] [lindex $fields end]
  }
  close $table
}
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set watts [expr {[dict exists $power $name] ? [dict get $power $name] : 0.0}]
  switch [[$inst getMaster] getName] {
    cfr_lane       { set watts [expr {$watts + $lane_mw * 1e-3}] }
    fakeram_256x64 { set watts [expr {$watts + $sram_mw * 1e-3}] }
  }
  if {$watts > 0} {
    psm::set_inst_power $inst $scene $watts
    set total [expr {$total + $watts}]
  }
}
puts [format "instance power %.2f mW" [expr {$total * 1e3}]]

foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0}]
}

# Feed points as pins of the net, one strap-wide square each
set sources {}
set text [read [open $::env(IR_SOURCES)]]
foreach net_name {VDD VSS} {
  regexp "sources.$net_name = \\\[(\[^\n\]*)\\\]" $text -> points
  dict set sources $net_name [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points]
}

set report [open $out/trace.txt w]
foreach net_name $nets {
  set net [$block findNet $net_name]
  set port [odb::dbBTerm_create $net feed_$net_name]
  set pin [odb::dbBPin_create $port]
  foreach {match layer x y} [dict get $sources $net_name] {
    set xd [expr {round($x * $dbu)}]
    set yd [expr {round($y * $dbu)}]
    set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
        if {$xd > [$shape xMin] && $xd < [$shape xMax]} {
          set half [expr {([$shape xMax] - [$shape xMin]) / 2}]
        }
      }
    }
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$xd - $half}] [expr {$yd - $half}] \
      [expr {$xd + $half}] [expr {$yd + $half}]
  }
  $pin setPlacementStatus FIRM

  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv

  # Worst instance terminal
  set worst {}
  set worst_drop -1
  set file [open $out/$net_name.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name term layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [list $name $x $y]
    }
  }
  close $file
  lassign $worst worst_name worst_x worst_y
  puts $report [format "%s worst %.2f mV (%.2f%%) at %s (%s, %s)" $net_name [expr {$worst_drop * 1e3}] \
    [expr {$worst_drop / $supply * 100}] $worst_name $worst_x $worst_y]

  # Drop maps a layer, in 2 um bins
  if {[gui::enabled]} {
    gui::set_heatmap IRDrop Net $net_name
    gui::set_heatmap IRDrop GridX 2
    gui::set_heatmap IRDrop GridY 2
    foreach layer $map_layers {
      gui::set_heatmap IRDrop Layer $layer
      gui::set_heatmap IRDrop rebuild
      gui::dump_heatmap IRDrop $out/$net_name.$layer.csv
    }
  } else {
    puts $report "$net_name: no drop maps, the GUI module is not running (run with -gui)"
  }
  odb::dbBTerm_destroy $port
}
close $report

# Outlines for the picture
set outline [open $out/outline.txt w]
set die [$block getDieArea]
puts $outline "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $outline [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
foreach net_name {VDD VSS} {
  foreach {match layer x y} [dict get $sources $net_name] {
    puts $outline "source $net_name $x $y"
  }
}
close $outline
puts [read [open $out/trace.txt]]

} error]} {
  puts "Error: $error"
  exit 1
}
exit
