# Deliberate bad input for the frozen netlist check: in memory, two scan
# flops trade their SI nets, which reorders their chains, and one AND2
# becomes an OR2 of the same drive
set flops {}
set gate {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {$gate eq {} && [regexp {^AND2(x\w+)$} $master -> suffix]} {
    set gate $inst
  }
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
set first [[lindex $flops 0] findITerm SI]
set second [[lindex $flops end] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "bad case: SI of [[lindex $flops 0] getName] and [[lindex $flops end] getName] swapped"

regexp {^AND2(x\w+)$} [[$gate getMaster] getName] -> suffix
$gate swapMaster [[ord::get_db] findMaster OR2$suffix]
puts "bad case: [$gate getName] is now [[$gate getMaster] getName]"
