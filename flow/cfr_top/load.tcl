# Settings, libraries and constraints shared by the top's stages

set_thread_count 4

source $::env(TOP_PARAMS)
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set lane_views $::env(LANE_VIEWS)
file mkdir $build/reports

source $platform/liberty_suppressions.tcl

# Slow corner: every Vt flavour that synthesis may pick, the window and log
# macros, and the lane's own view
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{R,L,SL}VT_SS_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $lane_views/cfr_lane_slow.lib

proc read_top_lefs {} {
  global platform lane_views
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $lane_views/cfr_lane.lef
}

proc read_top_constraints {} {
  global platform routing_layers clock_layers
  read_sdc $::env(TOP_SDC)
  source $platform/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops power grid
  # analysis; these are the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_routing_layers -signal $routing_layers -clock $clock_layers
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}
