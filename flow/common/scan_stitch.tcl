# Scan chains stitched by location
# The flops are cut into one horizontal band a chain, of equal count, from
# south to north. A chain runs east along the lower half of its band and back
# west along the upper half, so both of its ends lie at the west edge beside
# the scan pins. SDFHx1 has only QN, so each flop hands on the inverse of what
# it holds, and a bit shifted through k flops arrives inverted k times.
source $::env(CFR_ROOT)/flow/common/setup.tcl
load_stage detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_limit 400
set port_buffer BUFx2_ASAP7_75t_[lindex $flavours 0]

# Clock root of a flop, through the tree's buffers and clock gates
proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_source [[$inst findITerm CLK] getNet]]
    }
    if {[regexp {^(BUF|INV)} $master]} {
      return [clock_source [[$inst findITerm A] getNet]]
    }
    return "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  return none
}

# Scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ne "clk"} {
    utl::error FLW 50 "[$inst getName] is clocked from $source, not from clk"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set count [llength $flops]
set longest [expr {($count + $chains - 1) / $chains}]
if {$longest > $chain_limit} {
  utl::error FLW 51 "$count flops need chains of $longest, over the limit of $chain_limit"
}

# Bands and serpentine order
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set orders {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$count / $chains + ($chain < $count % $chains)}]
  set band [lrange $flops $start [expr {$start + $size - 1}]]
  set half [expr {$size / 2}]
  set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  lappend orders [concat $east $west]
  incr start $size
}

# Stitching
# Each SI leaves its placeholder, the flop's own QN, for the QN of the flop
# before it. The head takes the scan input, and the tail drives the output
# buffer in place of its tie cell.
set report [open $stage_dir/scan_chains.txt w]
puts $report [format "%-6s %6s %9s  %-44s %s" chain flops "wire um" head tail]
set chain 0
foreach order $orders {
  set previous "NULL"
  set wire 0
  foreach entry $order {
    lassign $entry flop x y
    set si [$flop findITerm SI]
    $si disconnect
    if {$previous eq "NULL"} {
      set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      $si connect $in_net
    } else {
      lassign $previous before before_x before_y
      $si connect [[$before findITerm QN] getNet]
      set wire [expr {$wire + abs($x - $before_x) + abs($y - $before_y)}]
    }
    set previous $entry
  }
  set tail [lindex $previous 0]

  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_buffer [[lindex [$out_net getITerms] 0] getInst]
  set out_input [$out_buffer findITerm A]
  set tie_net [$out_input getNet]
  $out_input disconnect
  $out_input connect [[$tail findITerm QN] getNet]
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 52 "scan_out\[$chain\] was driven from [$tie getName], not from a tie cell"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  # Input buffer at the pin, as every other port has
  set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set location [list 1.0 [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $port_buffer -net "scan_in\[$chain\]" -location $location \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain

  puts $report [format "%-6d %6d %9.1f  %-44s %s" $chain [llength $order] [expr {$wire / double($dbu)}] \
    [[lindex $order 0 0] getName] [$tail getName]]
  incr chain
}
close $report
utl::info FLW 53 "$count flops stitched into $chains chains of at most $longest"

# The chain heads sit up to a band's height from their input buffers
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

save_stage scan_stitch
