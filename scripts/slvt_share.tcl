# SLVT share of the standard cells in the lane, the top and the whole block, for openroad
#
# SLVT_LANE_DB and SLVT_TOP_DB name the databases. Exits 1 when a share is
# over the cap and 2 when a database cannot be read.

# The leakage budget caps SLVT at a quarter of the cells
set cap_percent 25
set flavours {L R SL SRAM}

set passed 0
set failed 0
proc verdict {ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $text"
  } else {
    incr failed
    puts "FAIL $text"
  }
}

# Cells by flavour. Fill, decap and tap cells carry no logic and macros are
# not standard cells, so none of them counts. Lane instances in the top are
# counted apart, to scale the lane's own figures.
proc count_cells {path} {
  global flavours
  set counts [dict create cells 0 excluded 0 macros 0 lanes 0 unknown {}]
  foreach flavour $flavours {
    dict set counts $flavour 0
  }

  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  dict set counts name [$block getName]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      if {$name eq "cfr_lane"} {
        dict incr counts lanes
      }
    } elseif {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
              || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      dict incr counts excluded
    } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
      dict incr counts $flavour
      dict incr counts cells
    } else {
      dict lappend counts unknown $name
    }
  }
  odb::dbDatabase_destroy $db
  return $counts
}

# Levels
set levels {}
foreach {level variable} {cfr_lane SLVT_LANE_DB cfr_top SLVT_TOP_DB} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL $level: no readable database in $variable"
    puts "$passed passed, [expr {$failed + 1}] failed"
    exit 2
  }
  set counts [count_cells $::env($variable)]
  if {[dict get $counts name] ne $level} {
    puts "FAIL $level: $::env($variable) holds [dict get $counts name]"
    puts "$passed passed, [expr {$failed + 1}] failed"
    exit 2
  }
  dict set counts path $::env($variable)
  dict set levels $level $counts
}

# Whole block: the top with each placed lane
set lanes [dict get $levels cfr_top lanes]
set block [dict create]
foreach key [concat cells excluded macros $flavours] {
  dict set block $key [expr {[dict get $levels cfr_top $key] + $lanes * [dict get $levels cfr_lane $key]}]
}
dict incr block macros -$lanes
dict set levels block $block

# Table
puts [format "%-9s %8s %8s %8s %8s %8s %10s %10s %7s" level cells LVT RVT SLVT SRAM "SLVT share" "fill, tap" macros]
foreach level {cfr_lane cfr_top block} {
  set counts [dict get $levels $level]
  set cells [dict get $counts cells]
  set share [expr {$cells > 0 ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
  dict set levels $level share $share
  puts [format "%-9s %8d %8d %8d %8d %8d %9.2f%% %10d %7d" $level $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts SRAM] $share \
    [dict get $counts excluded] [dict get $counts macros]]
}
puts "block is cfr_top with $lanes placed cfr_lane instances"
foreach level {cfr_lane cfr_top} {
  puts "$level: [dict get $levels $level path]"
}
puts ""

# Verdict
verdict [expr {$lanes == 4}] "lane instances: $lanes in cfr_top, 4 planned"
foreach level {cfr_lane cfr_top} {
  set unknown [lsort -unique [dict get $levels $level unknown]]
  set text "$level flavours: [llength $unknown] cell types without a known flavour"
  if {[llength $unknown] > 0} {
    append text " ([join [lrange $unknown 0 9] {, }])"
  }
  verdict [expr {[llength $unknown] == 0}] $text
}
foreach level {cfr_lane cfr_top block} {
  set cells [dict get $levels $level cells]
  set share [dict get $levels $level share]
  verdict [expr {$cells > 0 && $share <= $cap_percent}] \
    [format "%s SLVT share: %.2f%% of %d cells, cap %s%%" $level $share $cells $cap_percent]
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
