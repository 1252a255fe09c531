# Top power grid and the bump feed points

source flow/cfr_top/load.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps serve the channels and the hub, and stop at the
# lanes, whose own M6 straps are their supply pins. M7 runs over the whole
# die and picks those pins up. M8 and M9 carry the bump current.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# pdngen's default arrays break the deck's cut spacing on V6 (45 nm wanted)
# and on V8, so both stacks get a wider cut pitch
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes
define_pdn_grid -name lanes -macro -cells cfr_lane -voltage_domains CORE \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# Window and log macros, M4 pins under the M5 straps
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid srams -layers {M4 M5}

# pdngen runs the core M6 straps across the lanes, between and parallel to
# their own supply pins. Blocking M6 over each lane while the grid is built
# keeps them out, and removing the blockage afterwards leaves those tracks to
# the top's signals.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cfr_lane"} {
    set box [$inst getBBox]
    lappend m6_blocks [odb::dbObstruction_create $block $m6 \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

pdngen

foreach obstruction $m6_blocks {
  odb::dbObstruction_destroy $obstruction
}

# Bumps: VDD and VSS alternate along each row, the upper row starting one
# pitch later, so every pad has the other rail beside it in both directions.
# Each pad feeds the M9 straps of its net under its whole area, at points
# 2 um apart along each strap.
set m9 [[ord::get_db_tech] findLayer M9]
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
        dict lappend straps $net_name [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      }
    }
  }
}

# Rows and pads follow the database's die, not the outline parameters. The
# chip's bumps stay where they are when the strip revision gives up the east
# end, so a pad whose centre still lies on the die feeds the straps under the
# part of it that does.
set die [$block getDieArea]
lassign [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $corner}] \
  die_x0 die_y0 die_x1 die_y1

set sources {VDD {} VSS {}}
set bump_point_step 2.0
set row_index 0
foreach fraction $bump_rows {
  set y [expr {$die_y0 + $fraction * ($die_y1 - $die_y0)}]
  set pad 0
  for {set x [expr {$die_x0 + $bump_first}]} {$x <= $die_x1} {set x [expr {$x + $bump_pitch}]} {
    set net_name [lindex {VDD VSS} [expr {($pad + $row_index) % 2}]]
    set points 0
    foreach strap [lsort -unique -real [dict get $straps $net_name]] {
      if {abs($strap - $x) <= $bump_width / 2} {
        for {set step [expr {-$bump_width / 2}]} {$step <= $bump_width / 2} {set step [expr {$step + $bump_point_step}]} {
          dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step}]]
        }
        incr points
      }
    }
    if {$points == 0} {
      error "pad $net_name at $x $y covers no M9 strap of its net"
    }
    incr pad
  }
  incr row_index
}

set out [open $build/power_sources.toml w]
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $out
puts "[llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points in $build/power_sources.toml"

write_db $build/pdn.odb
