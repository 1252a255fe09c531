# Deliberate bad input for the ECO's frozen netlist and scan chain checks:
# in memory, a new format flop trades its SI net with the first ring node
# flop, on another chain, and one of the new MSB gates of the output staging
# (an XNOR) becomes an XOR of the same drive. The released output staging
# holds only the out_data and out_valid flops and no XOR or XNOR, so anything
# else there is the ECO's. A top without the ECO has neither, and the first
# output staging flop and the first XOR by name stand in for them.
proc first_by_name {insts} {
  return [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] 0]
}

set format_flops {}
set stage_flops {}
set ring_flops {}
set stage_gates {}
set xors {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    if {[string match u_output_stage/* $name] && ![regexp {^u_output_stage/out_(data|valid)\M} $name]} {
      lappend format_flops $inst
    } elseif {[string match u_output_stage/* $name]} {
      lappend stage_flops $inst
    } elseif {[string match u_ring_node/* $name]} {
      lappend ring_flops $inst
    }
  } elseif {[regexp {^XN?OR2x} $master]} {
    if {[string match u_output_stage/* $name]} {
      lappend stage_gates $inst
    } elseif {[string match XOR2* $master]} {
      lappend xors $inst
    }
  }
}
set flop [first_by_name [expr {[llength $format_flops] ? $format_flops : $stage_flops}]]
set partner [first_by_name $ring_flops]
set gate [first_by_name [expr {[llength $stage_gates] ? $stage_gates : $xors}]]
if {$flop eq {} || $partner eq {} || $gate eq {}} {
  error "bad case: no output staging flop, ring node flop or XOR in [$block getName]"
}

set nets [list [[$flop findITerm SI] getNet] [[$partner findITerm SI] getNet]]
foreach inst [list $flop $partner] net [lreverse $nets] {
  set pin [$inst findITerm SI]
  $pin disconnect
  $pin connect $net
}
puts "bad case: SI of [$flop getName] and [$partner getName] swapped"

regexp {^(XN?OR2)(x\w+)$} [[$gate getMaster] getName] -> function suffix
set other [expr {$function eq "XOR2" ? "XNOR2" : "XOR2"}]
$gate swapMaster [[ord::get_db] findMaster $other$suffix]
puts "bad case: [$gate getName] is now [[$gate getMaster] getName]"
