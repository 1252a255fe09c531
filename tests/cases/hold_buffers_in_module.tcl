# Bad input for the hold buffer count: 900 hold delay cells named inside
# u_writer, in a chain between one of its flops and that flop's loads. Only a
# count that looks at the leaf name sees them.
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set net ""
foreach inst [$block getInsts] {
  if {[string match u_writer/*DFF* [$inst getName]]} {
    set net [[$inst findITerm QN] getNet]
    break
  }
}
set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $loads {
  $iterm disconnect
}
for {set index 0} {$index < 900} {incr index} {
  set buffer [odb::dbInst_create $block $master u_writer/hold[expr {90000 + $index}]]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block u_writer/hold_chain_$index]
  [$buffer findITerm Y] connect $net
}
foreach iterm $loads {
  $iterm connect $net
}
