# Clock tree figures: latency, offset of the port registers and clock pin slew
# Latencies are taken as the port budgets take them, midway between early and
# late at each register's active edge, with the helper that the SDC sources.
proc clock_report {file title} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set latency [dict create]
  dict for {pin corners} $registers {
    dict set latency [get_full_name [$pin instance]] [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  set values [dict values $latency]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

  # Registers that an input port reaches or that drive an output port
  set port_registers {}
  set inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
  foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_registers [get_full_name [[$path_end pin] instance]]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_registers [get_full_name [[[[$path_end path] start_path] pin] instance]]
  }
  set offsets {}
  foreach name [lsort -unique $port_registers] {
    if {[dict exists $latency $name]} {
      lappend offsets [expr {[dict get $latency $name] - $mean}]
    }
  }

  # SRAM clock pins
  set macros {}
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins [$inst getName]/clk]
      lappend macro_pins $pin
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      lappend macros [list [$inst getName] [expr {[lindex [dict values [dict get $arrival clk]] 0] * 1e12}]]
    }
  }

  set slew 0.0
  set slew_pin ""
  foreach pin [concat [all_registers -clock_pins] $macro_pins] {
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew > $slew} {
      set slew $pin_slew
      set slew_pin [get_full_name $pin]
    }
  }

  set report [open $file w]
  puts $report $title
  puts $report ""
  puts $report [format "%-40s %d" "registers" [llength $values]]
  puts $report [format "%-40s %.1f / %.1f / %.1f ps" "latency min / mean / max" \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  puts $report [format "%-40s %.1f ps" "skew over all registers" \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  puts $report [format "%-40s %d" "port registers" [llength $offsets]]
  puts $report [format "%-40s %+.1f / %+.1f ps" "port registers from the mean, min / max" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  foreach macro $macros {
    puts $report [format "%-40s %.1f ps" "latency at [lindex $macro 0]" [lindex $macro 1]]
  }
  puts $report [format "%-40s %.1f ps (%s)" "worst clock pin slew" $slew $slew_pin]
  close $report
}
