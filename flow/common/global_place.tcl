# Timing-driven global placement
source $::env(CFR_ROOT)/flow/common/setup.tcl
load_stage scan

global_placement -timing_driven -routability_driven -density $place_density

# Timing-driven placement keeps the buffers of its trial repairs
global_connect

save_stage global_place
