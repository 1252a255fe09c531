# Well taps and row end caps

source flow/cfr_top/load.tcl
read_db $build/pdn.odb

# 25 um between taps keeps every cell within the kit's 30 um of one, and the
# short rows in the lane channels get an end cap at both ends
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo
global_connect

# Every rail, tap, macro pin and strap must reach the bump straps
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -dont_require_terminals]} {
    error "$net grid has unconnected shapes"
  }
}

write_db $build/taps.odb
