# Layers and setup slack of the format line in a routed top: the nets from
# the OUTPUT_FORMAT flop through its repeaters to the lanes' format flops
# Environment: FORMAT_OUT (report), and the stage environment of the top
# (CFR_ROOT, CFR_LEVEL, CFR_VARIANT, CFR_DIR, CFR_LANE_VIEWS).
source $::env(CFR_ROOT)/flow/common/setup.tcl
set ::clock_tree_built 1
read_db $stage_dir/final.odb
read_parasitics $stage_dir/final.spef
read_constraints $root/constraints/${level}_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set source [$block findInst {u_config_bridge/output_format$_SDFFE_PN0P_}]
if {$source eq "NULL"} {
  utl::error FLW 140 "no OUTPUT_FORMAT flop"
}

# Nets from the flop's output through buffers and inverters
set nets {}
set sinks {}
set front [list [[$source findITerm QN] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set front $next
}

# Wire length by layer, as the router reports it
set table $::env(FORMAT_OUT).csv
report_wire_length -net [lmap net $nets {$net getName}] -detailed_route -verbose -file $table
set lengths [dict create]
set layers {}
set handle [open $table]
foreach line [split [read $handle] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "tool"} {
    set layers [lmap field [lrange $fields 5 end] {string map {_wl {}} $field}]
  } elseif {[lindex $fields 0] eq "drt:"} {
    foreach layer $layers length [lrange $fields 5 end] {
      if {$length ne "" && $length > 0} {
        set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
        dict set lengths $layer [expr {$before + $length}]
      }
    }
  }
}
close $handle
if {[dict size $lengths] == 0} {
  utl::error FLW 141 "no routed wire on the format line"
}
set total [tcl::mathop::+ {*}[dict values $lengths]]

set report [open $::env(FORMAT_OUT) w]
puts $report "format line of [$block getName], $::env(CFR_VARIANT): [llength $nets] nets, [format %.0f $total] um"
foreach layer [lsort [dict keys $lengths]] {
  puts $report [format "  %-4s %7.1f um  %4.1f%%" $layer [dict get $lengths $layer] \
    [expr {100.0 * [dict get $lengths $layer] / $total}]]
}
puts $report "loads: [join [lsort -unique $sinks] {, }]"
set worst ""
foreach sink [lsort -unique $sinks] {
  set slack [get_property [get_pins $sink] slack_max]
  puts $report [format "  setup slack at SS, %s: %.1f ps" $sink $slack]
}
close $report
puts [read [open $::env(FORMAT_OUT)]]
