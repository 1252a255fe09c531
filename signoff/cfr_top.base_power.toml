# Lane views of the base revision, release 1.2

[[macro]]
name = "cfr_lane"
lef = "build/cfr_lane/power/views/cfr_lane.lef"
gds = "build/cfr_lane/power/final.gds"
lib = { slow = "build/cfr_lane/power/views/cfr_lane_slow.lib", fast = "build/cfr_lane/power/views/cfr_lane_fast.lib", typical = "build/cfr_lane/power/views/cfr_lane_typical.lib" }
