# Lane views of the strip revision, release 1.2

[[macro]]
name = "cfr_lane"
lef = "build/cfr_lane/strip_power/views/cfr_lane.lef"
gds = "build/cfr_lane/strip_power/final.gds"
lib = { slow = "build/cfr_lane/strip_power/views/cfr_lane_slow.lib", fast = "build/cfr_lane/strip_power/views/cfr_lane_fast.lib", typical = "build/cfr_lane/strip_power/views/cfr_lane_typical.lib" }
