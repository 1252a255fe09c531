# Buffers and inverters of a routed database that drive nothing
# Environment: UNLOADED_DB, UNLOADED_OUT (report), UNLOADED_TITLE and
# UNLOADED_EDIT, a script that changes the database first.
set title $::env(UNLOADED_TITLE)
set report_file $::env(UNLOADED_OUT)

# The report always says why a database was not judged, and the exit status
# (2) keeps such a run apart from a design that fails (1).
proc no_result {reason} {
  set report [open $::report_file w]
  puts $report $::title
  puts $report "database     $::env(UNLOADED_DB)"
  puts $report "NO RESULT: $reason"
  close $report
  puts stderr "unloaded_cells: no result: $reason"
  exit 2
}

if {[catch {read_db $::env(UNLOADED_DB)} message]} {
  no_result "cannot read $::env(UNLOADED_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  no_result "no block in $::env(UNLOADED_DB)"
}
if {[info exists ::env(UNLOADED_EDIT)] && $::env(UNLOADED_EDIT) ne ""} {
  if {[catch {source $::env(UNLOADED_EDIT)} message]} {
    no_result "edit $::env(UNLOADED_EDIT) stopped: $message"
  }
}

proc buffer_or_inverter? {master} {
  return [regexp {^(BUF|INV|CKINV|HB)[^_]*_ASAP7_} [$master getName]]
}

proc has_load? {net driver} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm getIoType] in {INPUT INOUT}} {
      return 1
    }
  }
  return 0
}

# Unloaded outputs
# Only plain core cells count. The master type leaves out tie cells, fillers
# and decaps (CORE_SPACER), taps, the SRAMs and the hardened lanes (BLOCK).
set examined 0
set buffers 0
set driving_nothing {}
set other_cells {}
if {[catch {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr examined
    set buffer [buffer_or_inverter? $master]
    incr buffers $buffer
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [has_load? $net $iterm]} {
        continue
      }
      set net_name [expr {$net eq "NULL" ? "(no net)" : [$net getName]}]
      set entry [list [$inst getName] [$master getName] [[$iterm getMTerm] getName] $net_name]
      if {$buffer} {
        lappend driving_nothing $entry
      } else {
        lappend other_cells $entry
      }
    }
  }
} message]} {
  no_result "scan of the instances stopped: $message"
}
if {$examined == 0} {
  no_result "no standard cells in [$block getName]"
}
if {$buffers == 0} {
  no_result "no buffers or inverters of the kit in [$block getName]"
}

set other_masters [dict create]
set other_names [dict create]
foreach entry $other_cells {
  lassign $entry name master
  if {![dict exists $other_names $name]} {
    dict set other_names $name 1
    dict incr other_masters $master
  }
}

set failed [expr {[llength $driving_nothing] > 0}]
set report [open $report_file w]
puts $report $title
puts $report "database     $::env(UNLOADED_DB)"
puts $report "block        [$block getName]"
puts $report ""
puts $report "Buffers and inverters driving nothing"
foreach entry $driving_nothing {
  lassign $entry name master pin net_name
  puts $report "  $name  $master  $pin  $net_name"
}
puts $report ""
puts $report "Other cells with an unloaded output (information)"
foreach entry $other_cells {
  lassign $entry name master pin net_name
  puts $report "  $name  $master  $pin  $net_name"
}
puts $report ""
puts $report "Other cells by master"
foreach master [lsort [dict keys $other_masters]] {
  puts $report [format "  %-24s %6d" $master [dict get $other_masters $master]]
}
puts $report ""
puts $report [format "%-24s %8d" "standard cells" $examined]
puts $report [format "%-24s %8d" "buffers and inverters" $buffers]
puts $report [format "%-24s %8d" "driving nothing" [llength $driving_nothing]]
puts $report [format "%-24s %8d" "other cells unloaded" [dict size $other_names]]
puts $report [expr {$failed ? "FAIL" : "PASS"}]
close $report

puts "$title: [llength $driving_nothing] buffers or inverters drive nothing,\
  [dict size $other_names] other cells with an unloaded output, [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed} {
  exit 1
}
