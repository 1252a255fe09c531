# Hold buffers by the path they sit on: scan hops, macro inputs, ports and
# functional paths
proc hold_buffer? {inst} {
  return [expr {[string match hold* [$inst getName]] && [$inst findITerm A] ne "NULL"}]
}

# A register may also be named input*, as input_reset_n is
proc port_buffer? {inst} {
  return [expr {[string match input* [$inst getName]] && [$inst findITerm A] ne "NULL"}]
}

proc hold_classes {file title} {
  set block [ord::get_db_block]
  set counts [dict create "scan hop" 0 "macro input" 0 "port" 0 "functional" 0]
  foreach inst [$block getInsts] {
    if {![hold_buffer? $inst]} {
      continue
    }

    # Driver of the chain that the buffer belongs to. A port counts through
    # its port buffer.
    set at_port 0
    set source $inst
    while {[hold_buffer? $source] || [port_buffer? $source]} {
      set net [[$source findITerm A] getNet]
      if {[llength [$net getBTerms]]} {
        set at_port 1
        break
      }
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set source $driver
    }

    # Loads past the chain
    set loads {}
    set front [list $inst]
    while {[llength $front]} {
      set next {}
      foreach buffer $front {
        set net [[$buffer findITerm Y] getNet]
        if {[llength [$net getBTerms]]} {
          set at_port 1
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[hold_buffer? [$iterm getInst]]} {
            lappend next [$iterm getInst]
          } else {
            lappend loads $iterm
          }
        }
      }
      set front $next
    }

    set class [expr {$at_port ? "port" : "functional"}]
    foreach iterm $loads {
      set load [[$iterm getInst] getName]
      if {[string match output* $load]} {
        set class port
      } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        set class "macro input"
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        set class "scan hop"
      }
    }
    dict incr counts $class
  }

  set report [open $file w]
  puts $report $title
  dict for {class count} $counts {
    puts $report [format "%-12s %6d" $class $count]
  }
  puts $report [format "%-12s %6d" total [tcl::mathop::+ {*}[dict values $counts]]]
  close $report
}
