# DEF of the placed top for the layout picture

source flow/cfr_top/load.tcl
read_db $build/detail_place.odb
write_def $build/detail_place.def
