# Scan chains stitched along a Hilbert curve over the placed flops
# Release 1.1 cut the lane into horizontal bands, so a chain crossed a clock
# leaf every few flops, and each crossing hop took a hold buffer or two
# (1,387 of the 1,392 on scan hops). A Hilbert order keeps each chain in a
# compact patch and consecutive flops side by side, so most hops stay within
# one leaf of the tree built later. Flops behind a clock gate follow one
# another in the order, at the gate's place, since they share its subtree in
# every revision. Each chain is one run of the order, and its ends are wired
# to the scan pins on the west edge. At the top the chains keep the released
# order through the clock clusters.
source $::env(CFR_ROOT)/flow/common/setup.tcl
if {$::env(CFR_LEVEL) eq "cfr_top" || $chain_order eq "bands"} {
  source $::env(CFR_ROOT)/flow/common/scan_stitch.tcl
  return
}
load_stage detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_limit 400
set sync_first_stage {*u_sync*/meta$*}
set port_buffer BUFx2_ASAP7_75t_[lindex $flavours 0]

# Hilbert index of a point on a grid of 2^order by 2^order cells
proc hilbert {x y order} {
  set side [expr {1 << $order}]
  set index 0
  for {set scale [expr {$side >> 1}]} {$scale > 0} {set scale [expr {$scale >> 1}]} {
    set right [expr {($x & $scale) > 0}]
    set up [expr {($y & $scale) > 0}]
    incr index [expr {$scale * $scale * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set core [$block getCoreArea]
set order 10
proc curve_index {point} {
  global core order
  lassign $point x y
  set cells [expr {1 << $order}]
  set span [expr {max([$core dx], [$core dy])}]
  set column [expr {min($cells - 1, int(($x - [$core xMin]) * $cells / double($span)))}]
  set row [expr {min($cells - 1, int(($y - [$core yMin]) * $cells / double($span)))}]
  return [hilbert $column $row $order]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops in curve order
# A gated flop is keyed by its gate's place, then by its own
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set anchor $inst
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set anchor [$iterm getInst]
    }
  }
  lappend flops [list [curve_index [centre $anchor]] [curve_index [centre $inst]] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

# Free chains: scan_out still tied off
proc tied_off {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    return 0
  }
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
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
set total [llength $flops]
set chains [llength $ports]
if {$total > $chains * $chain_limit} {
  utl::error FLW 51 "$total flops need [expr {($total + $chain_limit - 1) / $chain_limit}] chains at $chain_limit, and $chains are free"
}

# Every clock of the lane reaches its flops from the one clock port
foreach entry $flops {
  set inst [lindex $entry 2]
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {[llength [$net getBTerms]] == 0 && $depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  if {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
    utl::error FLW 50 "[$inst getName] is not clocked from clk"
  }
}

# Stitching
# SDFHx1 has only QN, so each flop hands on the inverse of what it holds. A
# synchronizer's first stage never ends a chain.
set report [open $stage_dir/scan_chains.txt w]
puts $report [format "%-6s %6s %9s  %-44s %s" chain flops "wire um" head tail]
set start 0
foreach chain $ports chain_index [lsearch -all $ports *] {
  set size [expr {$total / $chains + ($chain_index < $total % $chains)}]
  set members [lmap entry [lrange $flops $start [expr {$start + $size - 1}]] {lindex $entry 2}]
  incr start $size
  if {[string match $sync_first_stage [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set previous ""
  set wire 0
  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    if {$previous eq ""} {
      $si connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    } else {
      $si connect [[$previous findITerm QN] getNet]
      lassign [centre $flop] x y
      lassign [centre $previous] before_x before_y
      set wire [expr {$wire + abs($x - $before_x) + abs($y - $before_y)}]
    }
    set previous $flop
  }

  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_input [[[lindex [$out_net getITerms] 0] getInst] findITerm A]
  set tie_net [$out_input getNet]
  $out_input disconnect
  $out_input connect [[$previous findITerm QN] getNet]
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 52 "scan_out\[$chain\] was driven from [$tie getName], not from a tie cell"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set location [list 1.0 [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $port_buffer -net "scan_in\[$chain\]" -location $location \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain

  puts $report [format "%-6d %6d %9.1f  %-44s %s" $chain [llength $members] [expr {$wire / double($dbu)}] \
    [[lindex $members 0] getName] [$previous getName]]
}
close $report
utl::info FLW 53 "$total flops stitched into $chains chains"

# Chain ends sit up to the core's width from their scan pins
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

save_stage scan_stitch
