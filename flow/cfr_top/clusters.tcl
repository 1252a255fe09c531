# Clock clusters of the top
# A clock sink (a register, or the clock gate in front of some) belongs to a
# cluster by its channel, by 80 um of length, and by whether it is a clock
# gate. The tree gives each cluster a local tree and a tap, and the scan
# chains run through one cluster after another, so that a shift path seldom
# crosses between taps.

set cluster_width 80.0

# South and north edges of the partitions, in um
proc partition_rows {block} {
  set bottom 1e9
  set top 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cfr_lane"} {
      set box [$inst getBBox]
      set bottom [expr {min($bottom, [$box yMin] / double($dbu))}]
      set top [expr {max($top, [$box yMax] / double($dbu))}]
    }
  }
  return [list $bottom $top]
}

proc clock_cluster {inst rows} {
  global cluster_width
  lassign $rows bottom top
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set side [expr {$y > $top ? "north" : $y < $bottom ? "south" : "middle"}]
  return [list $side [expr {int($x / $cluster_width)}] [string match ICG* [[$inst getMaster] getName]]]
}
