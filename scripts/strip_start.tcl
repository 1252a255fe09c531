# Start netlists of the strip revision, from the base's scan-stitched
# database without its physical cells (taps):
#   LEVEL_stitched.v and .def   the frozen start, as signed off; the DEF also
#                               keeps the base's pins
#   LEVEL_unbuffered.v          the same without the base's buffers, which
#                               were sized and placed for the base's
#                               floorplan, for the strip's floorplan
#
# START_DB is the base's scan_stitch.odb, START_OUT the folder, START_LEVEL
# the module.

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{R,L,SL}VT_SS_nldm_*.lib*]] {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(START_DB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(START_LEVEL)} {
  error "$::env(START_DB) holds [$block getName], not $::env(START_LEVEL)"
}

set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK CORE_TIEHIGH CORE_TIELOW} || [$master isFiller]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "start netlist: $removed physical cells removed, [llength [$block getInsts]] cells kept"

set stem [file join $::env(START_OUT) $::env(START_LEVEL)]
write_verilog ${stem}_stitched.v
write_def ${stem}_stitched.def

# The lane floorplan finds each SRAM bank by its shared chip enable, which
# the base's repair split into buffered branches
remove_buffers
write_verilog ${stem}_unbuffered.v
