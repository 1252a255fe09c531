# Hold buffers of a database by path class, counted anywhere in the instance
# path
# Release 1.1's count (hold_classes.tcl, kept as released) matches hold* on
# the whole instance name, so a buffer that repair placed inside a module,
# such as u_writer/hold4559, is left out. This count takes every instance
# whose leaf name is hold<N>. A buffer belongs to the first class of the list
# that one of its chain's loads gives: a scan input (scan hop, or scan port
# where the chain starts at a port), an SRAM or partition pin (macro input),
# an output port or a chain that starts at an input port (port), and else
# functional. Any HB delay cell that is not named as a hold buffer fails the
# count, since this count could not see it.
# Environment: COUNT_DB, COUNT_OUT (report), COUNT_LIST (buffer and class, one
# a line), COUNT_TITLE, COUNT_MAX, the most hold buffers that pass, or empty
# to report only, and COUNT_EDIT, a script that changes the database first.
read_db $::env(COUNT_DB)
set block [ord::get_db_block]
if {[info exists ::env(COUNT_EDIT)] && $::env(COUNT_EDIT) ne ""} {
  source $::env(COUNT_EDIT)
}

proc leaf_name {inst} {
  set name [string map {\\/ \x01} [$inst getName]]
  return [string map {\x01 /} [lindex [split $name /] end]]
}

proc hold_buffer? {inst} {
  return [expr {[regexp {^hold[0-9]+$} [leaf_name $inst]] && [$inst findITerm A] ne "NULL"}]
}

proc input_port? {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set classes {"scan hop" "scan port" "macro input" "port" "functional"}
set counts [dict create]
foreach class $classes {
  dict set counts $class 0
}
set listing [open $::env(COUNT_LIST) w]
set in_modules 0
set unnamed {}
foreach inst [$block getInsts] {
  if {![hold_buffer? $inst]} {
    if {[string match HB* [[$inst getMaster] getName]]} {
      lappend unnamed [$inst getName]
    }
    continue
  }
  if {[leaf_name $inst] ne [$inst getName]} {
    incr in_modules
  }

  # Source of the chain, through other hold buffers and a port buffer
  set at_port 0
  set source $inst
  while {1} {
    set net [[$source findITerm A] getNet]
    if {[input_port? $net]} {
      set at_port 1
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      utl::error FLW 121 "[$inst getName] has an undriven chain"
    }
    if {![hold_buffer? $driver] && !([string match input* [leaf_name $driver]] && [$driver findITerm A] ne "NULL")} {
      break
    }
    set source $driver
  }

  # Loads past the chain
  set found {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach buffer $front {
      set net [[$buffer findITerm Y] getNet]
      if {[llength [$net getBTerms]]} {
        lappend found port
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[hold_buffer? $load]} {
          lappend next $load
        } elseif {[string match output* [leaf_name $load]]} {
          lappend found port
        } elseif {[[$load getMaster] isBlock]} {
          lappend found "macro input"
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [expr {$at_port ? "scan port" : "scan hop"}]
        } else {
          lappend found [expr {$at_port ? "port" : "functional"}]
        }
      }
    }
    set front $next
  }
  if {[llength $found] == 0} {
    utl::error FLW 122 "[$inst getName] drives no load"
  }
  foreach class $classes {
    if {$class in $found} {
      break
    }
  }
  dict incr counts $class
  puts $listing "[$inst getName]\t$class"
}
close $listing

set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $::env(COUNT_OUT) w]
puts $report $::env(COUNT_TITLE)
dict for {class count} $counts {
  puts $report [format "%-12s %6d" $class $count]
}
puts $report [format "%-12s %6d" total $total]
puts $report [format "%-12s %6d" "in a module" $in_modules]
puts $report [format "%-12s %6d" "HB unnamed" [llength $unnamed]]
foreach name $unnamed {
  puts $report "  HB cell not named as a hold buffer: $name"
}
set limit $::env(COUNT_MAX)
set failed [expr {[llength $unnamed] > 0 || ($limit ne "" && $total > $limit)}]
if {$limit ne ""} {
  puts $report [format "%-12s %6d" "at most" $limit]
}
puts $report [expr {$failed ? "FAIL" : "PASS"}]
close $report
puts [string trim [read [open $::env(COUNT_OUT)]]]
if {$failed} {
  exit 1
}
