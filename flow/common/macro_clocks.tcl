# SRAM clock pins on the register tree
# The tree builder would give the SRAMs a macro tree of their own, balanced
# only roughly against the registers, so their clock pins are taken off the
# net before the tree is built and hung on the register tree after.

proc detach_macro_clocks {block pattern} {
  set iterms {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm clk]
      lappend iterms $iterm
      $iterm disconnect
    }
  }
  return $iterms
}

# Whether a clock net reaches its port through buffers alone. An SRAM must
# never hang below a clock gate.
proc ungated {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net ne "NULL"}]
}

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# net ahead of the nearest leaf buffer, at the registers' depth. Hung on a
# register leaf instead, its 25 fF pin gave that leaf 50 ps of slew at SS.
# Hung one level up without a buffer, two SRAMs on one net slowed that
# branch by 47 ps and gave their pins 125 ps of slew.
proc hang_macro_clocks {block iterms clock_buffer} {
  set feeds {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![ungated [[$inst findITerm A] getNet]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend feeds [list [[$inst findITerm A] getNet] [$inst getLocation]]
        break
      }
    }
  }
  set buffer_master [[ord::get_db] findMaster $clock_buffer]
  set index 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach feed $feeds {
      lassign $feed net location
      lassign $location x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 0]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    utl::info FLW 60 "[[$iterm getInst] getName] clocked through clkbuf_sram_$index from [[lindex $best 0] getName]"
    incr index
  }
}
