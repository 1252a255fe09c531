# Well taps and row end caps

source flow/cfr_top/load.tcl
read_db $build/pdn.odb

# 25 um between taps keeps every cell within the kit's 30 um of one, and the
# short rows in the lane channels get an end cap at both ends.
# The taps are the lanes' own master (low Vt, as flow/common/tapcell.tcl
# takes). Sign-off's n-well check counts as taps only cells of masters that
# the top itself places, so with the top on the regular-Vt tap all 732 of the
# lanes' n-wells read as untied; with one master at both levels they pass.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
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
