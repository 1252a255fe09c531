# Timing-driven global placement

source flow/cfr_top/load.tcl
read_db $build/scan.odb
read_top_constraints

global_placement -timing_driven -density $place_density

write_db $build/global_place.odb
