# Scan flops in place of the plain ones, so that placement and timing see
# them from the start

source flow/cfr_top/load.tcl
read_db $build/taps.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Every flop enables on scan_en. SI stays open until the chains are
# stitched by location after placement.
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQN and SDFH share drive strengths and the QN output, but not the pin
# set, so dbInst swapMaster refuses them. Each flop is rebuilt under its own
# name instead.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}
puts "swapped $swapped flops to SDFH"

write_db $build/scan.odb
