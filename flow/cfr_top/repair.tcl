# Electrical and setup repair after global placement

source flow/cfr_top/load.tcl
read_db $build/global_place.odb
read_top_constraints

estimate_parasitics -placement
repair_design

# The lane buses and the core reset cross most of the strip in one cycle, so
# setup is repaired here already rather than after the clock tree
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
report_design_area

write_db $build/repair.odb
