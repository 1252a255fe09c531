# Scan flop swap
# Every flop becomes the mux-D scan flop of the same drive and Vt, so that
# placement and timing see the scan cells from here on. The enable goes to
# scan_en now. Until the chains are stitched by location, SI takes the flop's
# own QN, which loads QN as a chain will and keeps SI a timed endpoint.
source $::env(CFR_ROOT)/flow/common/setup.tcl
load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* $master_name]} {
    continue
  }
  # ASAP7 has a scan twin only for the plain rising and falling edge flops
  if {![regexp {^DFF([HL])QN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
    utl::error FLW 20 "[$inst getName] is a $master_name, which has no scan flop in the kit"
  }
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavour]

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set output [[$scan_inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}
global_connect
utl::info FLW 21 "$swapped flops swapped to scan flops"

save_stage scan
