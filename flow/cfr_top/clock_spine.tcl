# Top clock tree: spine, taps and local trees
# The strip is 700 um long and its wires are slow, so one tree from the west
# pin reached the hub 700 ps late with 110 ps of skew. Instead the clock runs
# east along a spine of repeaters in the north channel. Every cluster of
# registers gets a local tree from the tree builder and a tap on the spine,
# and every partition pin a tap of its own. Each tap carries a delay chain,
# sized here until the clusters' mean arrivals meet and the partition pins
# are a partition's insertion delay ahead of them. Clusters north and south
# of a partition tap the same node, so their clock paths part only there.
# The ring clock gets a feed of repeaters to its one cluster in the hub.
# The spine runs on the lowest clock layer, which must be horizontal, with
# double spacing. The chains are sized on placement parasitics with clock
# wires at the top clock layer's RC, which on the routed base tracked the
# extracted partition pins within 3 ps of each other. Global routing
# parasitics read the west pin 13 ps later than the east ones.
# Sourced by the clock tree stage with block, partition_clocks and the
# back-end settings in scope, in place of a tree for the whole block.

source $root/flow/$level/clusters.tcl
set dbu [$block getDbUnitsPerMicron]

# A BUFx12 on 70 um of M6 spent 40 of its 50 ps in the buffer, so the
# spine takes BUFx24 repeaters twice as far apart
set spine_pitch 140.0
set spine_master BUFx24_ASAP7_75t_[lindex $flavours 0]

# Partition insertion delay at SS, from the lane's view of that corner
set views_report [open $::env(CFR_LANE_VIEWS)/cfr_lane_slow_clock.rpt]
if {![regexp {latency min / mean / max\s+\S+ / (\S+) /} [read $views_report] -> insertion]} {
  utl::error FLW 90 "no mean latency in the lane's clock report"
}
close $views_report
utl::info FLW 91 "partition insertion delay at SS: $insertion ps"

proc spine_buffer {name master x y input {output ""}} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  if {$output eq ""} {
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Root buffers at the clock pins take every sink off the port nets
proc pin_root {port master} {
  global block dbu
  set port_net [[$block findBTerm $port] getNet]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      $iterm disconnect
    }
  }
  set net [spine_buffer clkroot_$port $master 1.0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $port_net]
  foreach iterm $sinks {
    $iterm connect $net
  }
  return $net
}
set clock_root [pin_root clk $spine_master]
set ring_root [pin_root ring_clk $clock_buffer]

# Channels
lassign [partition_rows $block] lane_bottom lane_top
set north_y [expr {$lane_top + $macro_halo + 0.5}]
set south_y [expr {$lane_bottom - $macro_halo - 1.0}]

set clusters [dict create]
foreach iterm [$clock_root getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend clusters [clock_cluster [$iterm getInst] [list $lane_bottom $lane_top]] $iterm
  }
}

# Each cluster gets a root buffer at its centroid, and its registers are
# noted for the measurement below
set cluster_roots {}
set register_cluster [dict create]
set local_nets {}
set index 0
dict for {key iterms} $clusters {
  lassign $key side bin gated
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  set name clkcluster_$index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend local_nets [$net getName]
  foreach iterm $iterms {
    $iterm connect $net
    set sink [$iterm getInst]
    if {$gated} {
      set gated_net [[$sink findITerm GCLK] getNet]
      lappend local_nets [$gated_net getName]
      foreach gated_iterm [$gated_net getITerms] {
        if {[$gated_iterm isInputSignal]} {
          dict set register_cluster [[$gated_iterm getInst] getName] $index
        }
      }
    } else {
      dict set register_cluster [$sink getName] $index
    }
  }
  lappend cluster_roots [list $index $inst $side $x $y]
  incr index
}
utl::info FLW 93 "[llength $cluster_roots] clusters of clk sinks"

# Ring clock: one cluster at the centroid of its registers in the hub, fed
# by repeaters along the south channel
set ring_sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$ring_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ring_sinks $iterm
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}
set ring_x [expr {$sum_x / [llength $ring_sinks]}]
set ring_y [expr {$sum_y / [llength $ring_sinks]}]
set feed $ring_root
for {set x $spine_pitch} {$x < $ring_x} {set x [expr {$x + $spine_pitch}]} {
  set feed [spine_buffer clkring_feed_[expr {round($x)}] $clock_buffer $x $south_y $feed]
}
foreach iterm $ring_sinks {
  $iterm disconnect
}
set ring_cluster [spine_buffer clkring_cluster $clock_buffer $ring_x $ring_y $feed]
foreach iterm $ring_sinks {
  $iterm connect $ring_cluster
}

# Local trees
# The tree builder splits -clk_nets at spaces and takes each word as a
# database name, so the escaped names are joined, not passed as a Tcl list.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
  -repair_clock_nets -clk_nets [join [concat $local_nets [$ring_cluster getName]] " "]

# Spine, repeaters evenly spaced up to one pitch short of the east end.
# Each spine net runs east from its driver to the next repeater, or to the
# east end, and feeds the taps that lie under it.
set east 0.0
foreach cluster $cluster_roots {
  set east [expr {max($east, [lindex $cluster 3])}]
}
foreach iterm $partition_clocks {
  lassign [$iterm getAvgXY] found x y
  set east [expr {max($east, $x / double($dbu))}]
}
set spine [list [list 1.0 $clock_root]]
set spine_count [expr {int(ceil($east / $spine_pitch))}]
set input $clock_root
for {set index 1} {$index < $spine_count} {incr index} {
  set x [expr {$east * $index / $spine_count}]
  set input [spine_buffer clkspine_[llength $spine] $spine_master $x $north_y $input]
  lappend spine [list $x $input]
}

# Spine wires at double spacing. The layer keeps its minimum width, because
# the extraction rules hold one width a layer and extract a wider wire with
# the same resistance, so the chains would be sized for a slower spine than
# the one built.
set spine_layer [lindex [split $clock_layers -] 0]
if {[[[ord::get_db_tech] findLayer $spine_layer] getDirection] ne "HORIZONTAL"} {
  utl::error FLW 97 "spine layer $spine_layer is not horizontal"
}
create_ndr -name clock_spine -spacing [list $spine_layer *2] -width *1
set spine_nets {}
foreach node $spine {
  lappend spine_nets [lindex $node 1]
}
foreach net $spine_nets {
  $net setNonDefaultRule [$block findNonDefaultRule clock_spine]
}

proc feeding_node {x} {
  global spine
  set feed [lindex $spine 0 1]
  foreach node $spine {
    if {[lindex $node 0] <= $x} {
      set feed [lindex $node 1]
    }
  }
  return $feed
}

# Taps: the cluster roots and the partition pins. A tap's delay chain sits
# on the spine above it, and the chain of a south cluster drives the wire
# across the partition. A partition pin lies just under the spine, so its
# chain drives it directly, or the spine does where the chain is empty.
set taps {}
foreach cluster $cluster_roots {
  lassign $cluster index inst side x y
  lappend taps [list cluster_$index [feeding_node $x] [$inst findITerm A] $x $north_y]
}
set pin_taps {}
foreach iterm $partition_clocks {
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set name [[$iterm getInst] getName]
  lappend taps [list $name [feeding_node $x] $iterm $x $north_y]
  lappend pin_taps $name
}

# A tap's delay chain starts at its spine node and ends at its input pin
proc tap_chain {tap length} {
  global block spine_delay_buffer
  lassign $tap name node input x y
  set old {}
  foreach inst [$block getInsts] {
    if {[string match "clkdelay_${name}_*" [$inst getName]]} {
      lappend old $inst
    }
  }
  set old_nets {}
  foreach inst $old {
    lappend old_nets [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  $input disconnect
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }
  set net $node
  for {set index 0} {$index < $length} {incr index} {
    set net [spine_buffer clkdelay_${name}_$index $spine_delay_buffer [expr {$x + 0.6 * ($index % 8)}] \
      [expr {$y + 0.27 * ($index / 8)}] $net]
  }
  $input connect $net
}

# Chains are changed inside an incremental global route
proc rebuild_chains {changes} {
  global_route -start_incremental
  foreach {tap length} $changes {
    tap_chain $tap $length
  }
  global_route -end_incremental
}

# Mean register arrival of each cluster, and arrival at each partition pin,
# at SS on placement parasitics
proc tap_arrivals {} {
  global register_cluster partition_clocks
  estimate_parasitics -placement
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $register_cluster $name]} {
      dict lappend sums cluster_[dict get $register_cluster $name] [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
  }
  set arrivals [dict create]
  dict for {name values} $sums {
    dict set arrivals $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  foreach iterm $partition_clocks {
    set name [[$iterm getInst] getName]
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name/clk] vertices] 0] rise]
    dict set arrivals $name [expr {[lindex [dict values [dict get $arrival clk]] 0] * 1e12}]
  }
  return $arrivals
}

# Chain lengths
# Every tap starts with one buffer, which keeps the spine's load close to
# what it will be. A cluster root may later hang on the spine itself, but a
# partition pin keeps its buffer: hung on the spine directly, the east taps
# read 1,000 ps on global routing parasitics. The target is the latest tap
# less the buffers that its chain could still give up, a partition pin
# counting with the insertion delay. It stays fixed over the rounds, because
# a target taken afresh each round made taps whose first buffer came and
# went oscillate. For the same reason a tap never goes back to a length it
# has left. One buffer of delay is measured on a chain of nine.
proc shortest_chain {name} {
  global pin_taps
  return [expr {$name in $pin_taps ? 1 : 0}]
}
set ::clock_tree_built 1
read_sdc $root/constraints/${level}_func.sdc
set lengths [dict create]
foreach tap $taps {
  dict set lengths [lindex $tap 0] 1
  tap_chain $tap 1
}
hang_macro_clocks $block $sram_clocks $clock_buffer

# Global route of the whole top with the tree in place
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
set arrivals [tap_arrivals]
set step_tap [lindex $taps 0]
rebuild_chains [list $step_tap 9]
set step [expr {([dict get [tap_arrivals] [lindex $step_tap 0]] - [dict get $arrivals [lindex $step_tap 0]]) / 8.0}]
rebuild_chains [list $step_tap 1]
utl::info FLW 94 [format "delay chain step %.1f ps" $step]

proc tap_offset {name} {
  global pin_taps insertion
  return [expr {$name in $pin_taps ? $insertion : 0.0}]
}
proc chain_target {arrivals lengths step} {
  set target 0.0
  dict for {name arrival} $arrivals {
    set target [expr {max($target, $arrival + [tap_offset $name] - $step * ([dict get $lengths $name] - [shortest_chain $name]))}]
  }
  return $target
}
set target [chain_target $arrivals $lengths $step]
set tried [dict create]
dict for {name length} $lengths {
  dict set tried $name [list $length]
}
for {set round 0} {$round < 6} {incr round} {
  set changes {}
  foreach tap $taps {
    set name [lindex $tap 0]
    set error [expr {$target - [tap_offset $name] - [dict get $arrivals $name]}]
    set length [expr {max([shortest_chain $name], [dict get $lengths $name] + round($error / $step))}]
    if {$length ni [dict get $tried $name]} {
      dict set lengths $name $length
      dict lappend tried $name $length
      lappend changes $tap $length
    }
  }
  set changed [expr {[llength $changes] / 2}]
  rebuild_chains $changes
  set arrivals [tap_arrivals]
  set errors {}
  dict for {name arrival} $arrivals {
    lappend errors [expr {$arrival + [tap_offset $name] - $target}]
  }
  utl::info FLW 95 [format "round %d: %d chains changed, target %.1f ps, taps from %+.1f to %+.1f ps" \
    $round $changed $target [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
  if {$changed == 0} {
    break
  }
}

# Spine layers as global routing left them, and the clock on its parasitics
set guide_lengths [dict create]
foreach net $spine_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
    dict set guide_lengths $layer [expr {[dict exists $guide_lengths $layer] ? [dict get $guide_lengths $layer] + $length : $length}]
  }
}
dict for {layer length} $guide_lengths {
  utl::info FLW 98 [format "spine guides on %s: %.0f um" $layer $length]
}
estimate_parasitics -global_routing
clock_report $stage_dir/cts_clock_global_route.rpt \
  "[$block getName], $::env(CFR_VARIANT), after the clock tree (SS, global routing parasitics)"
