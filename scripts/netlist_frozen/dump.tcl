# Logic view of a netlist or database, for comparing a revision with its
# frozen start. Repeaters (buffers, inverters, hold buffers) are looked
# through with their inversions counted, physical cells and ties drop out,
# and cells are named by function rather than by master.
#
# NETLIST_INPUT is a .odb or a .v, NETLIST_LEVEL the module, NETLIST_OUT the
# listing. A .v also needs NETLIST_LEFS for its masters.

set platform $::env(FLOW_HOME)/platforms/asap7
set input $::env(NETLIST_INPUT)
set level $::env(NETLIST_LEVEL)

# Liberty gives the functions that decide which input pins are alike
source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{R,L,SL}VT_SS_nldm_*.lib*]] {
  read_liberty $lib
}

if {[string match *.odb $input]} {
  read_db $input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
  }
  source [file join [file dirname [info script]] restore_names.tcl]
  read_verilog $input
  link_design $level
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$input holds [$block getName], not $level"
}

# Deliberate faults of the bad cases are applied here
if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
  source $::env(NETLIST_EDIT)
}

proc function_of {master} {
  regsub {x[p0-9]+f?_ASAP7_75t_[A-Z]+$} [$master getName] {} name
  return $name
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB\d|INV|CKINV)} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc is_physical {master} {
  return [expr {[$master getType] ni {CORE BLOCK CORE_TIEHIGH CORE_TIELOW} || [$master isFiller]
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Input pins that a master's function lets the resizer swap share a class.
# Two pins are alike when exchanging them leaves every output unchanged.
proc liberty_expression {function} {
  regsub -all {\*|&} $function { \&\& } text
  regsub -all {\+|\|} $text { || } text
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$v(\1)} text
  return $text
}

proc evaluate {expressions values} {
  array set v $values
  set results {}
  foreach expression $expressions {
    lappend results [expr [string map {^ " ^ "} $expression] ? 1 : 0]
  }
  return $results
}

set pin_classes [dict create]
proc pin_classes {master} {
  global pin_classes
  set name [$master getName]
  if {[dict exists $pin_classes $name]} {
    return [dict get $pin_classes $name]
  }
  set inputs {}
  set expressions {}
  set cell [sta::find_liberty_cell $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } elseif {$cell ne "NULL"} {
      set port [$cell find_liberty_port [$mterm getName]]
      if {$port ne "NULL" && [$port function] ne ""} {
        lappend expressions [$port function]
      }
    }
  }
  set classes [dict create]
  foreach pin $inputs {
    dict set classes $pin $pin
  }
  # Flops, clock gates and macros have no output function of their inputs
  # alone (a flop's reads its internal state), so every pin keeps its own class
  set combinational [expr {[llength $expressions] > 0 && [llength $inputs] <= 6}]
  foreach function $expressions {
    foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
      if {$name ni $inputs} {
        set combinational 0
      }
    }
  }
  set expressions [lmap function $expressions {liberty_expression $function}]
  if {$combinational} {
    set rows {}
    for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
      set values {}
      set bit 0
      foreach pin $inputs {
        lappend values $pin [expr {($code >> $bit) & 1}]
        incr bit
      }
      lappend rows $values
    }
    foreach first $inputs {
      foreach second $inputs {
        if {[string compare $first $second] >= 0 || [dict get $classes $second] ne $second} {
          continue
        }
        set alike 1
        foreach values $rows {
          array unset swapped
          array set swapped $values
          set swapped($first) [dict get $values $second]
          set swapped($second) [dict get $values $first]
          if {[evaluate $expressions $values] ne [evaluate $expressions [array get swapped]]} {
            set alike 0
            break
          }
        }
        if {$alike} {
          dict set classes $second [dict get $classes $first]
        }
      }
    }
  }
  dict set pin_classes $name $classes
  return $classes
}

# What drives a net, seen through repeaters: a logic pin, a port, a tie, or
# nothing. The second element counts the inversions on the way.
set drivers [dict create]
proc driver_of {net} {
  global drivers
  if {$net eq "NULL"} {
    return {open 0}
  }
  set id [$net getId]
  if {[dict exists $drivers $id]} {
    return [dict get $drivers $id]
  }
  set found {open 0}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      set found [list "port:[$bterm getName]" 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_TIEHIGH"} {
      set found {tie:1 0}
    } elseif {[$master getType] eq "CORE_TIELOW"} {
      set found {tie:0 0}
    } elseif {[is_repeater $master]} {
      set input {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          set input [$pin getNet]
        }
      }
      lassign [driver_of $input] source parity
      set found [list $source [expr {($parity + [is_inverter $master]) % 2}]]
    } else {
      set found [list "[$inst getName]/[[$iterm getMTerm] getName]" 0]
    }
  }
  # A tie's level seen through an inverter is the other level
  if {[regexp {^tie:(\d)$} [lindex $found 0] -> value] && [lindex $found 1]} {
    set found [list "tie:[expr {1 - $value}]" 0]
  }
  dict set drivers $id $found
  return $found
}

set out [open $::env(NETLIST_OUT) w]
puts $out "# $level from $input"

# Cells and the drivers of their inputs
set cells 0
set connections 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master] || [is_repeater $master] || [$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set name [$inst getName]
  puts $out "cell $name [function_of $master]"
  incr cells
  set classes [pin_classes $master]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    lassign [driver_of [$iterm getNet]] source parity
    puts $out "in $name [dict get $classes $pin] $source $parity"
    incr connections
  }
}

# Ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out "port [$bterm getName] [string tolower [$bterm getIoType]]"
  if {[$bterm getIoType] eq "OUTPUT"} {
    lassign [driver_of $net] source parity
    puts $out "out [$bterm getName] $source $parity"
  }
}

# Scan chains, walked back from each scan_out through the SI pins. At the
# top a chain passes through a partition from its scan_out to its scan_in.
set chains 0
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set order {}
  lassign [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]] source parity
  set steps 0
  while {![string match port:* $source] && [incr steps] < 100000} {
    if {![regexp {^(.*)/([^/]+)$} $source -> name pin]} {
      break
    }
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
      set next [$inst findITerm "scan_in\[$inner\]"]
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      set next [$inst findITerm SI]
    } else {
      break
    }
    set order [linsert $order 0 "$name/$pin~$parity"]
    lassign [driver_of [$next getNet]] source step
    set parity [expr {($parity + $step) % 2}]
  }
  set order [linsert $order 0 "$source~$parity"]
  puts $out "chain $index [llength $order] [join $order { }]"
  incr chains
}
close $out
puts "netlist: $cells cells, $connections input pins, $chains chains written to $::env(NETLIST_OUT)"
