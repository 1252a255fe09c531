# Flat timing of cfr_top with its four lanes, one mode at one corner, for sta

proc input {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  return $::env($variable)
}

proc readable {variable} {
  set path [input $variable]
  if {![file readable $path]} {
    error "$variable names $path, which cannot be read"
  }
  return $path
}

# The SDC is sourced at global level, so the session's own settings keep to
# a namespace where none of its variables can replace them
namespace eval flat {
  variable mode [input FLAT_MODE]
  variable corner [input FLAT_CORNER]
  variable out [input FLAT_OUT]
  variable name flat_${mode}_$corner
}
if {$flat::corner ni {SS FF}} {
  error "FLAT_CORNER is $flat::corner, not SS or FF"
}
file mkdir $flat::out
file delete $flat::out/$flat::name.txt

# Kit views of the one corner; the SRAMs have a typical view only
set platform [input FLOW_HOME]/platforms/asap7
suppress_msg 1212
foreach flavour {L R SL} {
  set tag ${flavour}VT
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${tag}_${flat::corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${flat::corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${tag}_${flat::corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}_${flat::corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${flat::corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Netlists
read_verilog [readable FLAT_LANE_NETLIST]
read_verilog [readable FLAT_TOP_NETLIST]
link_design cfr_top
set flat::lanes {}
foreach lane [get_cells * -filter "ref_name == cfr_lane"] {
  lappend flat::lanes [get_full_name $lane]
}
set flat::lanes [lsort -dictionary $flat::lanes]
if {[llength $flat::lanes] != 4} {
  error "cfr_top holds [llength $flat::lanes] cfr_lane instances, not 4"
}

# Parasitics. The placed top has no SPEF, so its nets count as unannotated
# below.
set flat::top_spef none
if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
  set flat::top_spef [readable FLAT_TOP_SPEF]
  read_spef $flat::top_spef
}
set lane_spef [readable FLAT_LANE_SPEF]
foreach lane $flat::lanes {
  read_spef -path $lane $lane_spef
}

# Constraints, read strictly: a name that matches nothing stops the session
set ::clock_tree_built 1
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  error "SDC warning $id: $message"
}
read_sdc [readable FLAT_SDC]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn

# Deliberate faults of the bad case are applied here
if {[info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne ""} {
  source [readable FLAT_EDIT]
}

set out $flat::out
set name $flat::name
set lanes $flat::lanes
set results [open $out/$name.txt.part w]
puts $results "mode $flat::mode"
puts $results "corner $flat::corner"
puts $results "top_spef $flat::top_spef"

# Drivers without parasitics. Outputs that drive no load, such as the clock
# tree's dummy loads, have nothing to annotate and are left out.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set counts [dict create]
set kind {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> found kind]} {
    dict set counts $kind 0
  } elseif {$kind ne {} && [string trim $line] ne ""} {
    # An input port drives the net of its own name
    set driver [string trim $line]
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets $driver]
    }
    if {$net ne "" && $net ne "NULL"
        && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
           + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      dict incr counts $kind
    }
  }
}
if {[dict size $counts] != 2} {
  error "no count of unannotated drivers in: [string range $annotation 0 200]"
}
puts $results "unannotated_drivers [dict get $counts unannotated]"
puts $results "partially_annotated_drivers [dict get $counts {partially unannotated}]"

# Slack, and the worst paths in a report of their own
proc worst_path {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  return [lindex $paths 0]
}

foreach {side kind} {max setup min hold} {
  set path [worst_path $side]
  if {$path eq {}} {
    error "no $kind path found"
  }
  # A path object lasts only until the next timing query
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $results [format "%s_wns_ps %.1f" $kind [expr {$slack * 1.0}]]
  puts $results [format "%s_tns_ps %.1f" $kind [total_negative_slack -$side]]
  puts $results "${kind}_endpoint $endpoint"
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/${name}_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $out/${name}_paths.rpt

# Hold inside each lane, between its own registers and SRAMs
set registers [all_registers -cells]
foreach lane $lanes {
  set ends [get_cells -quiet $lane/* -filter "ref_name =~ fakeram*"]
  foreach cell $registers {
    if {[string match $lane/* [get_full_name $cell]]} {
      lappend ends $cell
    }
  }
  set path [worst_path min -from $ends -to $ends]
  if {$path eq {}} {
    error "no hold path inside $lane"
  }
  puts $results [format "lane_hold_ps %s %.1f" $lane [expr {[get_property $path slack] * 1.0}]]
  report_checks -path_delay min -from $ends -to $ends -fields {fanout cap slew} -digits 1 >> $out/${name}_paths.rpt
}

# Clock arrival at port registers, midway between early and late as the
# port budgets take it, against the mean over every clk register
set latency [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  dict set latency [get_full_name [$pin instance]] [expr {[lindex [dict values $corners] 0] * 1e12}]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]
puts $results [format "arrival_mean_ps %.1f" $mean]

proc flops_after {pins} {
  set names {}
  foreach pin [get_fanout -from $pins -endpoints_only -flat] {
    lappend names [get_full_name [$pin instance]]
  }
  return $names
}

proc flops_before {pins} {
  set names {}
  foreach pin [get_fanin -to $pins -startpoints_only -flat] {
    lappend names [get_full_name [$pin instance]]
  }
  return $names
}

set chip_inputs [get_ports * -filter "direction == input && name != clk && name != ring_clk"]
set groups [dict create]
# Scan ports reach the lanes' chains directly, and those flops count with
# their lane
foreach flop [concat [flops_after $chip_inputs] [flops_before [all_outputs]]] {
  if {![regexp {^u_lane\d+/} $flop]} {
    dict lappend groups chip_ports $flop
  }
}
foreach lane $lanes {
  set inputs [get_pins $lane/* -filter "direction == input && name != clk"]
  set outputs [get_pins $lane/* -filter "direction == output"]
  dict lappend groups top_at_lanes {*}[flops_before $inputs] {*}[flops_after $outputs]
  dict set groups $lane [concat [flops_after $inputs] [flops_before $outputs]]
}
dict for {group names} $groups {
  set offsets {}
  foreach flop [lsort -unique $names] {
    if {[dict exists $latency $flop]} {
      lappend offsets [expr {[dict get $latency $flop] - $mean}]
    }
  }
  if {[llength $offsets] == 0} {
    error "no clk register found at the $group ports"
  }
  puts $results [format "arrival_offset_ps %s %d %+.1f %+.1f" $group [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# The summary reads only a complete file
close $results
file rename -force $out/$name.txt.part $out/$name.txt
