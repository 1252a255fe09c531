# Top views for the chip: one corner's timing model over the lanes' views,
# and at the slow corner the abstract LEF
# Each corner gets a session of its own, as for the lane, so that no view
# takes another corner's clock-to-output.
set corner $::env(CFR_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]

# setup.tcl fixes four threads; keep the count that make passed
set threads [thread_count]
source $::env(CFR_ROOT)/flow/common/setup.tcl
set_thread_count $threads

set views $::env(CFR_VIEWS)
file mkdir $views

read_db $stage_dir/final.odb
read_parasitics $stage_dir/final.spef
set block [ord::get_db_block]

# The SDC's driving cell is left out, since write_timing_model would fold its
# delay into every arc and flatter hold at the chip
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

set library $views/cfr_top_$corner.lib
write_timing_model -library_name cfr_top_$corner -cell_name [$block getName] $library

# Clock insertion of the whole block
# write_timing_model takes the latest clk sink inside a lane, through the
# lane view's clock tree path, but writes only the top's part of its latency,
# so max_clock_tree_path came out about 220 ps short at SS and below the
# minimum. Both groups of every clock pin are written again from the sinks'
# arrivals, with the lane view's own insertion added at each lane's clk pin,
# and without derates, as the writer measures them.
set source [open $::env(CFR_LANE_VIEWS)/cfr_lane_$corner.lib]
set lane_library [read $source]
close $source
set lane_tree {}
foreach side {min max} {
  set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);}]
  if {![regexp $pattern $lane_library -> rise fall]} {
    utl::error FLW 83 "the lane view at $corner has no $side clock tree path"
  }
  dict set lane_tree $side rise $rise
  dict set lane_tree $side fall $fall
}

unset_timing_derate
sta::worst_slack_cmd max
set insertion {}
foreach pin [all_registers -clock_pins] {
  set in_lane [expr {[[[$pin instance] cell] name] eq "cfr_lane"}]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    foreach edge {rise fall} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        lassign $key clock - mark
        if {$mark ne $edge} {
          continue
        }
        set value [expr {$time * 1e12 + ($in_lane ? [dict get $lane_tree $side $edge] : 0.0)}]
        set slot [list $clock $side $edge]
        if {![dict exists $insertion $slot] || [tcl::mathfunc::$side $value [dict get $insertion $slot]] != [dict get $insertion $slot]} {
          dict set insertion $slot $value
        }
      }
    }
  }
}

set source [open $library]
set lines [split [read $source] "\n"]
close $source
set pin ""
set group ""
set edge ""
set checked 0
set report [open $views/cfr_top_${corner}_insertion.rpt w]
puts $report "clock pin, path, edge: written by write_timing_model -> from the sinks (ps)"
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
    set group ""
    set edge ""
  } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> group]} {
  } elseif {$group ne "" && [regexp {cell_(rise|fall)\(scalar\)} $line -> edge]} {
  } elseif {$group ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head written tail]} {
    set slot [list $pin $group $edge]
    if {![dict exists $insertion $slot]} {
      utl::error FLW 84 "no sink of $pin for its $group clock tree path"
    }
    set value [dict get $insertion $slot]
    puts $report [format "%-9s %s %s: %8.1f -> %8.1f" $pin $group $edge $written $value]

    # ring_clk reaches no lane, so there the writer's figures must stand
    if {$pin ne "clk" && abs($value - $written) > 0.5} {
      utl::error FLW 85 "$pin $group $edge insertion $value ps against the writer's $written ps"
    }
    if {abs($value - $written) >= 0.01} {
      lset lines $index "$head[format %.5f $value]$tail"
    }
    incr checked
    set edge ""
  }
}
close $report
if {$checked != 8} {
  utl::error FLW 86 "$checked clock tree path values found, expected 8 (two clocks)"
}
foreach edge {rise fall} {
  if {[dict get $insertion [list clk min $edge]] > [dict get $insertion [list clk max $edge]]} {
    utl::error FLW 87 "clk $edge insertion: minimum above maximum"
  }
}
set out [open $library w]
puts -nonewline $out [join $lines "\n"]
close $out
if {$corner ne "slow"} {
  exit
}

# Every layer that the top uses is blocked whole outside its pins, since the
# chip routes around the strip
set raw $stage_dir/cfr_top_abstract.lef
write_abstract_lef -bloat_occupied_layers $raw

# The abstract gives VDD and VSS the whole grid, rails and vias included, as
# pin shapes (4 MB). The chip's bumps land on the M9 straps only, so the
# supply pins keep those and the grid's via definitions go.
set bump_layer M9
set source [open $raw]
set kept {}
set in_via 0
set in_supply 0
set on_bump_layer 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^VIA\s} $line]} {
    set in_via 1
  }
  if {$in_via} {
    set in_via [expr {![regexp {^END\s} $line]}]
    continue
  }

  if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line]} {
    set in_supply 1
  } elseif {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
    set in_supply 0
  } elseif {$in_supply} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set on_bump_layer [expr {$layer eq $bump_layer}]
    }
    if {[regexp {^\s*VIA\s} $line] || (!$on_bump_layer && [regexp {^\s*(LAYER|RECT)\s} $line])} {
      continue
    }
  }
  lappend kept $line
}
close $source
regsub -all {\n{3,}} [join $kept "\n"] "\n\n" text
set out [open $views/cfr_top.lef w]
puts -nonewline $out $text
close $out
