# Worst hold path of every endpoint at FF, on global-routing estimates or on
# sign-off extraction
# Environment: the stages' own (CFR_ROOT, CFR_LEVEL, CFR_VARIANT, CFR_DIR,
# and CFR_LANE_VIEWS at the top), HOLD_OUT (listing), and either HOLD_SPEF
# with HOLD_DB (extracted) or HOLD_TABLE (estimated on global_route_hold.odb
# with that layer RC table, or with the platform's where it is empty).
set process FF
source $::env(CFR_ROOT)/flow/common/setup.tcl
set ::clock_tree_built 1
set started [clock seconds]

if {[info exists ::env(HOLD_SPEF)]} {
  set source "$::env(HOLD_DB) with $::env(HOLD_SPEF)"
  read_db $::env(HOLD_DB)
  # The sign-off layout keeps the module instances but a flat network, so
  # its names hold plain slashes. The SPEF is read with its own divider to
  # take them as they stand.
  set spef_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(HOLD_SPEF)] 1]
  sta::set_path_divider $spef_divider
  read_spef $::env(HOLD_SPEF)
  sta::set_path_divider /
  read_constraints $root/constraints/${level}_func.sdc
  # Every driver of a net with two pins or more must have its parasitics,
  # or its hold would read on ideal wires. CTS dummy loads and single-pin
  # nets have none.
  set block [ord::get_db_block]
  set wired_drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set wired_drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set wired_drivers [$bterm getName] 1
      }
    }
  }
  set annotation [file rootname $::env(HOLD_OUT)]_annotation.rpt
  report_parasitic_annotation -report_unannotated > $annotation
  set handle [open $annotation r]
  set lines [split [read $handle] "\n"]
  close $handle
  set counts 0
  set missing {}
  foreach line $lines {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      incr counts
    } elseif {[regexp {^ (\S+)$} $line -> pin]} {
      if {[dict exists $wired_drivers [string map {\\ ""} $pin]]} {
        lappend missing $pin
      }
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 120 "unparsed line in $annotation: $line"
    }
  }
  if {$counts != 2} {
    utl::error FLW 120 "no annotation count in $annotation"
  }
  if {[llength $missing] > 0} {
    utl::error FLW 121 "[llength $missing] drivers of wired nets have no parasitics from $::env(HOLD_SPEF), such as [lindex $missing 0]"
  }
} else {
  load_stage global_route_hold
  if {$::env(HOLD_TABLE) ne ""} {
    source $::env(HOLD_TABLE)
    layer_rc_$level
    set source "$stage_dir/global_route_hold.odb, global routing, $::env(HOLD_TABLE)"
  } else {
    set source "$stage_dir/global_route_hold.odb, global routing, platform RC"
  }
  estimate_parasitics -global_routing
}
unset_case_analysis [get_ports scan_en]

# Worst path of every endpoint
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6]
if {[llength $paths] == 0} {
  utl::error FLW 122 "no hold paths"
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

set listing [open $::env(HOLD_OUT) w]
puts $listing "# $source"
puts $listing "endpoint\tendpoint_cell\tstartpoint\tstartpoint_cell\tslack_ps"
foreach path $paths {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  puts $listing [join [list [get_full_name $end] [pin_kind $end] [get_full_name $start] [pin_kind $start] \
    [format %.3f [get_property $path slack]]] "\t"]
}
close $listing
utl::info FLW 123 "[llength $paths] hold endpoints in [expr {[clock seconds] - $started}] s"
