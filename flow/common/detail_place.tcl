# Detailed placement
source $::env(CFR_ROOT)/flow/common/setup.tcl
load_stage repair

detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage detail_place
