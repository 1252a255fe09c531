# Outline, utilization and channel figures of the routed lane and top, for openroad
#
# FIGURES_LANE_DB and FIGURES_TOP_DB name the databases and FIGURES_VARIANT
# the revision. Exits 1 on a missed target and 2 when a database cannot be read.

# Targets of the plan and the requirements
set channel_limit 12.0
set hub_min_length 55.0
set lane_utilization_limit [dict create base {49.0 51.0} strip {0.0 55.0}]
set aspect_limit {5.3 5.7}
set strip_length_limit 0.95

# Sizing of the base revision, printed beside the figures
set planned [dict create lane_core "134.0 x 98.8 um" die "about 665 x 121 um" ratio "about 5.5 to 1"]

# Verdicts are printed after the tables
set verdicts {}
set failed 0
proc verdict {ok text} {
  global verdicts failed
  if {$ok} {
    lappend verdicts "PASS $text"
  } else {
    lappend verdicts "FAIL $text"
    incr failed
  }
}

proc finish {} {
  global verdicts failed
  puts [join $verdicts "\n"]
  puts "[expr {[llength $verdicts] - $failed}] passed, $failed failed"
}

proc give_up {text} {
  global failed
  verdict 0 $text
  finish
  exit 2
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_size {box} {
  return [list [um [expr {[$box xMax] - [$box xMin]}]] [um [expr {[$box yMax] - [$box yMin]}]]]
}

proc row {figure measured target} {
  puts [format "  %-34s %22s   %s" $figure $measured $target]
}

set variant base
if {[info exists ::env(FIGURES_VARIANT)] && $::env(FIGURES_VARIANT) ne ""} {
  set variant $::env(FIGURES_VARIANT)
}
if {![dict exists $lane_utilization_limit $variant]} {
  give_up "no utilization target for the revision $variant"
}
if {$variant ne "base"} {
  set planned [dict create lane_core "" die "" ratio ""]
}

# The strip's die is held to the base's, read from FIGURES_BASE_TOP_DB
if {$variant eq "strip"} {
  set base_top_db build/cfr_top/base/final.odb
  if {[info exists ::env(FIGURES_BASE_TOP_DB)] && $::env(FIGURES_BASE_TOP_DB) ne ""} {
    set base_top_db $::env(FIGURES_BASE_TOP_DB)
  }
  if {![file readable $base_top_db]} {
    give_up "cfr_top: no readable base database $base_top_db"
  }
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $base_top_db
  set base_block [[$base_db getChip] getBlock]
  set base_die [$base_block getDieArea]
  set base_dbu [$base_block getDbUnitsPerMicron]
  set base_die_width [expr {double([$base_die xMax] - [$base_die xMin]) / $base_dbu}]
  set base_die_height [expr {double([$base_die yMax] - [$base_die yMin]) / $base_dbu}]
  odb::dbDatabase_destroy $base_db
}

foreach {level variable} {cfr_lane FIGURES_LANE_DB cfr_top FIGURES_TOP_DB} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    give_up "$level: no readable database in $variable"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    give_up "$level: $::env($variable) holds [$block getName]"
  }
  set dbu [$block getDbUnitsPerMicron]

  # Deliberate faults of the bad cases are applied here
  if {[info exists ::env(FIGURES_EDIT)] && $::env(FIGURES_EDIT) ne ""} {
    source $::env(FIGURES_EDIT)
  }

  puts "$level, $variant: $::env($variable)"
  row figure measured target

  # Outline
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign [box_size $die] die_width die_height
  lassign [box_size $core] core_width core_height
  set core_area [expr {$core_width * $core_height}]
  row "die" [format "%.3f x %.3f um" $die_width $die_height] \
    [expr {$level eq "cfr_top" ? [dict get $planned die] : ""}]
  row "die area" [format "%.1f um2" [expr {$die_width * $die_height}]] ""
  row "core" [format "%.3f x %.3f um" $core_width $core_height] \
    [expr {$level eq "cfr_lane" ? [dict get $planned lane_core] : ""}]
  row "core area" [format "%.1f um2" $core_area] ""
  if {$level eq "cfr_top"} {
    set aspect [expr {$die_width / $die_height}]
    row "aspect ratio" [format "%.2f to 1" $aspect] [dict get $planned ratio]
    lassign $aspect_limit low high
    # The strip gives up 5% of the base's length, so its ratio falls below
    # the base's band and its die is held to the base's instead
    if {$variant eq "strip"} {
      set length_limit [expr {$strip_length_limit * $base_die_width}]
      row "die length" [format "%.3f um" $die_width] [format "at most %.3f um (95%% of %.3f)" $length_limit $base_die_width]
      verdict [expr {$die_width <= $length_limit + 0.0005}] \
        [format "%s die length %.3f um, at most %.3f (95%% of the base's %.3f)" $level $die_width $length_limit $base_die_width]
      verdict [expr {abs($die_height - $base_die_height) < 0.0005}] \
        [format "%s die height %.3f um, the base's %.3f" $level $die_height $base_die_height]
    } else {
      verdict [expr {$aspect >= $low && $aspect <= $high}] [format "%s aspect ratio %.2f to 1, %.1f to %.1f" $level $aspect $low $high]
    }
  }

  # Utilization. Fill and decap cells carry no logic, while taps count as
  # cells, as in the sign-off figure.
  set cell_area 0.0
  set macro_area 0.0
  set fill_area 0.0
  set cells 0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  row "standard cells" [format "%d, %.1f um2" $cells $cell_area] ""
  row "macros" [format "%d, %.1f um2" [llength $macros] $macro_area] ""
  row "fill and decap" [format "%.1f um2" $fill_area] ""
  if {$level eq "cfr_lane"} {
    lassign [dict get $lane_utilization_limit $variant] low high
    set target [expr {$low > 0 ? [format "%.0f%% to %.0f%%" $low $high] : [format "at most %.0f%%" $high]}]
    row "utilization" [format "%.2f%%" $utilization] $target
    verdict [expr {$utilization >= $low && $utilization <= $high}] [format "%s utilization %.2f%%, %s" $level $utilization $target]
    puts ""
    continue
  }
  row "utilization" [format "%.2f%%" $utilization] "no planned figure"
  # Channels, from the lanes' placed boxes to each other and to the core edge
  set lanes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "cfr_lane"} {
      set box [$inst getBBox]
      lappend lanes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $lanes] != 4} {
    give_up "$level: [llength $lanes] cfr_lane instances, not 4"
  }
  set lanes [lsort -integer -index 1 $lanes]
  set lane_area 0.0
  foreach lane $lanes {
    lassign $lane name x0 y0 x1 y1
    set lane_area [expr {$lane_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  }
  set own [expr {100.0 * ($cell_area + $macro_area - $lane_area) / ($core_area - $lane_area)}]
  row "utilization outside the lanes" [format "%.2f%%" $own] "no planned figure"

  set order [lmap lane $lanes {lindex $lane 0}]
  verdict [expr {$order eq [lsort -dictionary $order]}] "$level lanes west to east: [join $order {, }]"

  set channels [list [list "west channel" [um [expr {[lindex $lanes 0 1] - [$core xMin]}]]]]
  for {set i 1} {$i < 4} {incr i} {
    set west [lindex $lanes [expr {$i - 1}]]
    set east [lindex $lanes $i]
    lappend channels [list "[lindex $west 0] to [lindex $east 0]" [um [expr {[lindex $east 1] - [lindex $west 3]}]]]
  }
  set north [um [expr {[$core yMax] - [tcl::mathfunc::max {*}[lmap lane $lanes {lindex $lane 4}]]}]]
  set south [um [expr {[tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 2}]] - [$core yMin]}]]
  lappend channels [list "north channel" $north] [list "south channel" $south]

  # The hub has no boundary of its own, so it is taken as the span of its
  # placed cells and macros up to the east core edge
  set hub_west {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach module {u_joint_gain u_block_log u_ring_node u_config_bridge} {
      if {[string match $module/* $name]} {
        set x [[$inst getBBox] xMin]
        if {$hub_west eq {} || $x < $hub_west} {
          set hub_west $x
        }
      }
    }
  }
  if {$hub_west eq {}} {
    give_up "$level: no cell of the hub found"
  }
  set lane_east [lindex $lanes 3 3]
  lappend channels [list "hub gap" [um [expr {max(0, $hub_west - $lane_east)}]]]
  foreach channel $channels {
    lassign $channel name width
    row $name [format "%.3f um" $width] [format "at most %.0f um" $channel_limit]
    verdict [expr {$width <= $channel_limit}] [format "%s %s %.3f um, at most %.0f" $level $name $width $channel_limit]
  }
  set hub_length [um [expr {[$core xMax] - max($hub_west, $lane_east)}]]
  row "hub length" [format "%.3f um" $hub_length] [format "at least %.0f um" $hub_min_length]
  verdict [expr {$hub_length >= $hub_min_length}] [format "%s hub %.3f um long, at least %.0f" $level $hub_length $hub_min_length]
  puts ""
}

finish
exit [expr {$failed > 0}]
