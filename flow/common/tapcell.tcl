# Well taps and row end caps
source $::env(CFR_ROOT)/flow/common/setup.tcl
load_stage floorplan

# Taps stand 25 um apart in a checkerboard, which keeps every cell within the
# kit's 30 um of a tap along both of its wells.
set tap [lindex $flavours 0]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$tap \
  -endcap_master TAPCELL_ASAP7_75t_$tap \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage tapcell
