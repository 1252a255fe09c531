# Scan chains stitched along a Hilbert curve over the placed flops
# Release 1.1 ran the lane's chains along horizontal bands and the top's
# along rows within each clock cluster, so a chain crossed a clock leaf every
# few flops, and each crossing hop took a hold buffer or two (1,387 of the
# lane's 1,392 scan hop buffers sat on such hops). A Hilbert order keeps a
# chain in a compact patch with consecutive flops side by side, so most hops
# stay within one leaf of the tree that is built later. Flops behind a clock
# gate follow one another at the gate's place, since they share its subtree
# in every revision. At the top the chains still visit the clock clusters one
# after another, and the curve orders each cluster.
source $::env(CFR_ROOT)/flow/common/setup.tcl
if {$chain_order eq "bands"} {
  source $root/flow/common/scan_stitch.tcl
  return
}
load_stage detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chain_limit 400
set sync_first_stage {*u_sync*/meta$*}
set port_buffer BUFx2_ASAP7_75t_[lindex $flavours 0]
set curve_order 10

# Hilbert index of a point of the core, on a grid of 2^curve_order cells a side
proc curve_index {point} {
  global core curve_order
  set side [expr {1 << $curve_order}]
  set span [expr {double(max([$core dx], [$core dy]))}]
  lassign $point x y
  set x [expr {min($side - 1, int(($x - [$core xMin]) * $side / $span))}]
  set y [expr {min($side - 1, int(($y - [$core yMin]) * $side / $span))}]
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port of a flop, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return "[$driver getName] ($master)"
    }
  }
  return none
}

# The clock gate in front of a flop, or the flop itself
proc anchor {flop} {
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return $flop
}

# Top: clusters in the released tour, north channel west to east, the middle
# east to west, the south channel west to east
set partition_level [expr {[[ord::get_db] findMaster cfr_lane] ne "NULL"}]
if {$partition_level} {
  source $root/flow/$level/clusters.tcl
  set rows [partition_rows $block]
}
proc tour_key {inst} {
  global partition_level rows
  if {!$partition_level} {
    return {0 0 0}
  }
  lassign [clock_cluster $inst $rows] side bin gated
  return [list [lsearch {north middle south} $side] [expr {$side eq "middle" ? -$bin : $bin}] $gated]
}

# Scan flops by clock domain, in order
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {[$block findBTerm $source] eq "NULL"} {
    utl::error FLW 50 "[$inst getName] is clocked from $source, not from a clock port"
  }
  set gate [anchor $inst]
  dict lappend domains $source [concat [tour_key $gate] [curve_index [centre $gate]] [curve_index [centre $inst]] $inst]
}
foreach source [dict keys $domains] {
  set sorted [dict get $domains $source]
  foreach index {4 3 2 1 0} {
    set sorted [lsort -integer -index $index $sorted]
  }
  dict set domains $source [lmap entry $sorted {lindex $entry end}]
}

# Free chains: scan_out still tied off. At the top the others carry the
# lanes' chains.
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

# Each domain gets the chains that its flops need at the limit, and the rest
# go one at a time to the domain with the longest chains
set chains [dict create]
dict for {source flops} $domains {
  dict set chains $source [expr {([llength $flops] + $chain_limit - 1) / $chain_limit}]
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
  utl::error FLW 51 "the flops need [tcl::mathop::+ {*}[dict values $chains]] chains at $chain_limit, and [llength $ports] are free"
}

# Domains take the free chains in the order of their clock names. A
# synchronizer's first stage never ends a chain.
set orders {}
foreach source [lsort [dict keys $domains]] {
  set flops [dict get $domains $source]
  set count [dict get $chains $source]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set size [expr {[llength $flops] / $count + ($index < [llength $flops] % $count)}]
    set members [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    if {[string match $sync_first_stage [[lindex $members end] getName]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    lappend orders $members
  }
}

# Stitching
# SDFHx1 has only QN, so each flop hands on the inverse of what it holds. The
# head takes the scan input through a buffer at its pin, and the tail drives
# the output buffer in place of its tie cell.
set report [open $stage_dir/scan_chains.txt w]
puts $report [format "%-6s %6s %9s  %-44s %s" chain flops "wire um" head tail]
foreach members $orders chain [lrange $ports 0 [expr {[llength $orders] - 1}]] {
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

  set out_input [[[lindex [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] 0] getInst] findITerm A]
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
utl::info FLW 53 "[tcl::mathop::+ {*}[lmap members $orders {llength $members}]] flops stitched into [llength $orders] chains"

# Chain ends may sit the core's width from their scan pins
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

save_stage scan_stitch
