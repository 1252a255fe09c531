# Top views for the chip: one corner's timing model over the lanes' views,
# and at the slow corner the abstract LEF
# Each corner gets a session of its own, as for the lane, so that no view
# takes another corner's clock-to-output.
set corner $::env(CFR_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]

# setup.tcl fixes four threads; keep the count that make passed
set threads [thread_count]
source $::env(CFR_ROOT)/flow/common/setup.tcl
set_thread_count $threads

set views $::env(CFR_VIEWS)
file mkdir $views

read_db $stage_dir/final.odb
read_parasitics $stage_dir/final.spef
set block [ord::get_db_block]

# The SDC's driving cell is left out, since write_timing_model would fold its
# delay into every arc and flatter hold at the chip
set source [open $root/constraints/${level}_func.sdc]
set kept {}
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
close $source
set sdc $stage_dir/views_$corner.sdc
set out [open $sdc w]
puts $out [join $kept "\n"]
close $out
set ::clock_tree_built 1
read_constraints $sdc

write_timing_model -library_name cfr_top_$corner -cell_name [$block getName] $views/cfr_top_$corner.lib
if {$corner ne "slow"} {
  exit
}

# Every layer that the top uses is blocked whole outside its pins, since the
# chip routes around the strip
set raw $stage_dir/cfr_top_abstract.lef
write_abstract_lef -bloat_occupied_layers $raw

# The abstract gives VDD and VSS the whole grid, rails and vias included, as
# pin shapes (4 MB). The chip's bumps land on the M9 straps only, so the
# supply pins keep those and the grid's via definitions go.
set bump_layer M9
set source [open $raw]
set kept {}
set in_via 0
set in_supply 0
set on_bump_layer 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^VIA\s} $line]} {
    set in_via 1
  }
  if {$in_via} {
    set in_via [expr {![regexp {^END\s} $line]}]
    continue
  }

  if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line]} {
    set in_supply 1
  } elseif {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
    set in_supply 0
  } elseif {$in_supply} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set on_bump_layer [expr {$layer eq $bump_layer}]
    }
    if {[regexp {^\s*VIA\s} $line] || (!$on_bump_layer && [regexp {^\s*(LAYER|RECT)\s} $line])} {
      continue
    }
  }
  lappend kept $line
}
close $source
regsub -all {\n{3,}} [join $kept "\n"] "\n\n" text
set out [open $views/cfr_top.lef w]
puts -nonewline $out $text
close $out
