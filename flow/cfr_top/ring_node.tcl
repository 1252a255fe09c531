# The ring reset synchronizer's flops, and their place among the ring node's
# flops in the hub. Its clock is ring_clk, whose other registers sit in the
# ring node: placed by timing alone, the synchronizer went along the strip
# towards its reset pin, and its clock pins ended the ring clock's longest
# branch (122.8 ps of slew at TT against 60).
set ring_sync_flops {u_ring_reset_sync/u_sync/meta$_DFF_P_ u_ring_reset_sync/u_sync/data_out$_DFF_P_
                     u_ring_reset_sync/reset_n_out$_DFF_P_}

# Places the named cells side by side at the centre of the ring node's flops,
# before repair and legalization
proc place_at_ring_node {names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match u_ring_node/*DFF* [$inst getName]]} {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 132 "no ring node flops to place the ring reset synchronizer at"
  }
  set offset 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 133 "no instance $name"
    }
    $inst setLocation [expr {round($x / $count) + $offset}] [expr {round($y / $count)}]
    incr offset [expr {2 * $dbu}]
  }
  utl::info FLW 134 "[llength $names] ring reset synchronizer flops placed at the ring node"
}
