# Scan chains stitched by location
# Each clock domain's flops are cut into one horizontal band a chain, of equal
# count, from south to north. A chain runs east along the lower half of its band and back
# west along the upper half, so both of its ends lie at the west edge beside
# the scan pins. SDFHx1 has only QN, so each flop hands on the inverse of what
# it holds, and a bit shifted through k flops arrives inverted k times.
source $::env(CFR_ROOT)/flow/common/setup.tcl
load_stage detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_limit 400
set sync_first_stage {*u_sync*/meta$*}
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

# Scan flops with their centres, by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {[$block findBTerm $source] eq "NULL"} {
    utl::error FLW 50 "[$inst getName] is clocked from $source, not from a clock port"
  }
  set box [$inst getBBox]
  dict lappend domains $source [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free chains are those whose scan_out is still tied off. At the top the
# others already carry the lanes' chains.
proc tied_off {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    return 0
  }
  set driver_net [[$buffer findITerm A] getNet]
  foreach iterm [$driver_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set ports {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  if {[tied_off $block $index]} {
    lappend ports $index
  }
}

# Each domain gets the chains that its flops need at the limit, and the rest
# go one at a time to the domain with the longest chains
set chains [dict create]
set count 0
dict for {source flops} $domains {
  dict set chains $source [expr {([llength $flops] + $chain_limit - 1) / $chain_limit}]
  incr count [llength $flops]
}
while {[tcl::mathop::+ {*}[dict values $chains]] < [llength $ports]} {
  set longest ""
  dict for {source flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $chains $source]}]
    if {$longest eq "" || $length > [lindex $longest 1]} {
      set longest [list $source $length]
    }
  }
  dict incr chains [lindex $longest 0]
}
if {[tcl::mathop::+ {*}[dict values $chains]] > [llength $ports]} {
  utl::error FLW 51 "$count flops need [tcl::mathop::+ {*}[dict values $chains]] chains at $chain_limit, and [llength $ports] are free"
}

# Chain order
# Domains take the free chains in the order of their clock names, so at the
# top clk has 64 to 69 and ring_clk 70 and 71. In a partition the flops go in
# bands, south to north. At the top they go through the clock clusters one
# after another (north channel west to east, the middle east to west, the
# south channel west to east), because a shift path between two clusters
# parts from its neighbour's clock at the spine and needs hold buffers. A
# synchronizer's first stage never ends a chain. It trades places with the
# flop before it.
set partition_level [expr {[[ord::get_db] findMaster cfr_lane] ne "NULL"}]
if {$partition_level} {
  source $root/flow/$level/clusters.tcl
  set rows [partition_rows $block]
}

proc tour_key {cluster} {
  lassign $cluster side bin gated
  set leg [lsearch {north middle south} $side]
  return [list $leg [expr {$side eq "middle" ? -$bin : $bin}] $gated]
}

set orders {}
foreach source [lsort [dict keys $domains]] {
  set flops [dict get $domains $source]
  set total [llength $flops]
  set bands [dict get $chains $source]
  set cut {}
  if {$partition_level} {
    set keyed {}
    foreach entry $flops {
      set sink [lindex $entry 0]
      set driver [[[$sink findITerm CLK] getNet] getITerms]
      foreach iterm $driver {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set sink [$iterm getInst]
        }
      }
      lassign $entry flop x y
      set row [expr {$y / (5 * $dbu)}]
      lappend keyed [concat [tour_key [clock_cluster $sink $rows]] $row [expr {$row % 2 ? -$x : $x}] $entry]
    }

    # Within a cluster the chain snakes through rows of 5 um. lsort is a
    # merge sort, so each pass keeps the order of the one before.
    set sorted $keyed
    foreach index {4 3 2 1 0} {
      set sorted [lsort -integer -index $index $sorted]
    }
    set flops [lmap entry $sorted {lrange $entry 5 end}]
    set start 0
    for {set band_index 0} {$band_index < $bands} {incr band_index} {
      set size [expr {$total / $bands + ($band_index < $total % $bands)}]
      lappend cut [lrange $flops $start [expr {$start + $size - 1}]]
      incr start $size
    }
  } else {
    set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
    set start 0
    for {set band_index 0} {$band_index < $bands} {incr band_index} {
      set size [expr {$total / $bands + ($band_index < $total % $bands)}]
      set band [lrange $flops $start [expr {$start + $size - 1}]]
      set half [expr {$size / 2}]
      set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
      set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
      lappend cut [concat $east $west]
      incr start $size
    }
  }
  foreach order $cut {
    if {[string match $sync_first_stage [[lindex $order end 0] getName]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    lappend orders $order
  }
}

# Stitching
# Each SI leaves its placeholder, the flop's own QN, for the QN of the flop
# before it. The head takes the scan input, and the tail drives the output
# buffer in place of its tie cell.
set report [open $stage_dir/scan_chains.txt w]
puts $report [format "%-6s %6s %9s  %-44s %s" chain flops "wire um" head tail]
foreach order $orders chain [lrange $ports 0 [expr {[llength $orders] - 1}]] {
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
}
close $report
utl::info FLW 53 "$count flops stitched into [llength $orders] chains"

# The chain heads sit up to a band's height from their input buffers
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

save_stage scan_stitch
