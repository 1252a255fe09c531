# Parasitics of the routed lane from the platform's extraction rules
source $::env(CFR_ROOT)/flow/common/setup.tcl
read_db $stage_dir/final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/final.spef
if {![file exists $stage_dir/final.spef]} {
  utl::error FLW 70 "extraction wrote no parasitics"
}
