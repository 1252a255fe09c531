# Timing-driven global placement

source flow/cfr_top/load.tcl
read_db $build/scan.odb
read_top_constraints

global_placement -timing_driven -density $place_density

# The ring reset synchronizer joins the ring node
source flow/cfr_top/ring_node.tcl
place_at_ring_node $ring_sync_flops

write_db $build/global_place.odb
