# Cell counts, area and Vt share of a synthesized netlist, for tclsh
# tclsh cell_counts.tcl NETLIST TOP REPORT LEF...
# Reads the netlist as Yosys writes it, so that a black box such as the lane
# at the top needs no view. Areas come from the LEF sizes.
lassign $argv netlist top report_file
set lefs [lrange $argv 3 end]

# Cell sizes
set sizes [dict create]
foreach lef $lefs {
  set stream [open $lef]
  set macro ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      dict set sizes $macro [expr {$width * $height}]
      set macro ""
    }
  }
  close $stream
}

# Instances of each module
set modules [dict create]
set stream [open $netlist]
set module ""
while {[gets $stream line] >= 0} {
  if {[regexp {^module\s+\\?(\S+)\s*\(} $line -> module]} {
    dict set modules $module {}
    continue
  }
  if {$module ne "" && [regexp {^\s+\\?([A-Za-z_][\w$.\[\]]*)\s+\\?\S+\s*\($} $line -> type]} {
    dict lappend modules $module $type
  }
  if {[string match endmodule* $line]} {
    set module ""
  }
}
close $stream

# Leaf totals below each module, black boxes and macros counted apart
proc totals {name} {
  global modules sizes
  set result [dict create cells 0 flops 0 slvt 0 area 0.0 macros 0 macro_area 0.0 boxes 0]
  foreach type [dict get $modules $name] {
    if {[dict exists $modules $type]} {
      dict for {key value} [totals $type] {
        dict set result $key [expr {[dict get $result $key] + $value}]
      }
    } elseif {[string match *_ASAP7_* $type]} {
      dict incr result cells
      dict set result area [expr {[dict get $result area] + [dict get $sizes $type]}]
      if {[regexp {^(DFF|SDF)} $type]} {
        dict incr result flops
      }
      if {[string match *_SL $type]} {
        dict incr result slvt
      }
    } elseif {[dict exists $sizes $type]} {
      dict incr result macros
      dict set result macro_area [expr {[dict get $result macro_area] + [dict get $sizes $type]}]
    } else {
      dict incr result boxes
    }
  }
  return $result
}

set all [totals $top]
set cells [dict get $all cells]
set report [open $report_file w]
puts $report "$top, synthesized"
puts $report [format "%-28s %10d" "standard cells" $cells]
puts $report [format "%-28s %10d" "of which flip-flops" [dict get $all flops]]
puts $report [format "%-28s %10d  (%.1f%%)" "of which SLVT" [dict get $all slvt] [expr {100.0 * [dict get $all slvt] / max($cells, 1)}]]
puts $report [format "%-28s %10.1f um2" "standard cell area" [dict get $all area]]
puts $report [format "%-28s %10d" "SRAM macros" [dict get $all macros]]
puts $report [format "%-28s %10.1f um2" "SRAM area" [dict get $all macro_area]]
puts $report [format "%-28s %10d" "black boxes" [dict get $all boxes]]
puts $report ""

# Per RTL module, with the front end's uniquified names folded back
set folded [dict create]
dict for {name types} $modules {
  if {$name eq $top} {
    continue
  }
  regsub {\$.*$} $name {} base
  set count 0
  dict for {parent children} $modules {
    foreach child $children {
      if {$child eq $name} {
        incr count
      }
    }
  }
  dict set folded $base instances [expr {[dict exists $folded $base instances] ? [dict get $folded $base instances] + $count : $count}]
  dict set folded $base cells [expr {([dict exists $folded $base cells] ? [dict get $folded $base cells] : 0) + $count * [dict get [totals $name] cells]}]
}
puts $report [format "%-28s %10s %14s" module instances "standard cells"]
puts $report [format "%-28s %10d %14d" $top 1 $cells]
foreach base [lsort [dict keys $folded]] {
  puts $report [format "%-28s %10d %14d" $base [dict get $folded $base instances] [dict get $folded $base cells]]
}
close $report
