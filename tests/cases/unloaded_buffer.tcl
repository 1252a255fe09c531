# Bad input for the unloaded cell check: a BUFx2 and an INVx2 that tap a
# functional net of the database and drive nets of their own with no load
set tapped "NULL"
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
      set tapped $net
      break
    }
  }
  if {$tapped ne "NULL"} {
    break
  }
}
if {$tapped eq "NULL"} {
  error "no driven signal net to tap"
}

foreach {name master_name} {unloaded_buffer BUFx2_ASAP7_75t_R unloaded_inverter INVx2_ASAP7_75t_R} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$cell findITerm A] connect $tapped
  [$cell findITerm Y] connect [odb::dbNet_create $block ${name}_out]
}
puts "unloaded_buffer and unloaded_inverter tap [$tapped getName]"
