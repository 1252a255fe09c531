# Release 1.2: power recovery on both revisions
# The release 1.2 lane (VARIANT=power, build/cfr_lane/power) starts from the
# lane's synthesis and the released floorplan stages. From the scan swap on,
# each stage runs the released script of its name through flow/power/stage.tcl,
# which wraps the clock tree, parasitics and hold repair commands with the
# release 1.2 settings, or the release 1.2 script where the stage has one.

POWER_COMMON = flow/power/hooks.tcl flow/power/stage.tcl

# Back end of a release 1.2 level, as back_end in mk/back_end.mk
# power_back_end LEVEL, FOLDER, STAGE MACRO, INPUTS, CLOCK TREE INPUTS, OTHER GDS
define power_back_end
$(2)/scan_stitch.odb: $(2)/detail_place.odb flow/power/scan_stitch.tcl flow/common/scan_stitch.tcl $(4)
	$$(call $(3),scan_stitch,flow/power/scan_stitch.tcl)
	@cat $(2)/scan_chains.txt

$(2)/cts.odb: $(2)/scan_stitch.odb flow/common/cts.tcl flow/common/macro_clocks.tcl flow/common/clock_report.tcl $(5) $(4)
	$$(call $(3),cts,flow/common/cts.tcl)
	@cat $(2)/cts_clock.rpt

$(2)/hold.odb: $(2)/cts.odb flow/common/hold.tcl flow/common/clock_report.tcl $(4)
	$$(call $(3),hold,flow/common/hold.tcl)
	@cat $(2)/hold_clock.rpt

$(2)/global_route.odb: $(2)/hold.odb flow/common/global_route.tcl $(4)
	$$(call $(3),global_route,flow/common/global_route.tcl)

$(2)/global_route_hold.odb: $(2)/global_route.odb flow/common/global_route_hold.tcl $(4)
	$$(call $(3),global_route_hold,flow/common/global_route_hold.tcl)
	@cat $(2)/global_route_timing.rpt

$(2)/detail_route.odb: $(2)/global_route_hold.odb flow/common/detail_route.tcl $(4)
	$$(call $(3),detail_route,flow/common/detail_route.tcl)

$(call back_end_finish,$(1),$(2),$(3),$(4),$(6))
endef

ifneq ($(POWER_VARIANT),)

POWER_LANE_COMMON = $(LANE_COMMON) flow/cfr_lane/power_settings.tcl $(POWER_COMMON)
power_lane_stage = $(call lane_stage,$(1),flow/power/stage.tcl,CFR_STAGE=$(basename $(notdir $(2))) $(3))

$(LANE_DIR)/scan.odb: $(LANE_DIR)/pdn.odb flow/common/scan_swap.tcl $(POWER_LANE_COMMON)
	$(call power_lane_stage,scan,flow/common/scan_swap.tcl)

$(LANE_DIR)/global_place.odb: $(LANE_DIR)/scan.odb flow/common/global_place.tcl $(POWER_LANE_COMMON)
	$(call power_lane_stage,global_place,flow/common/global_place.tcl)

$(LANE_DIR)/repair.odb: $(LANE_DIR)/global_place.odb flow/common/repair.tcl $(POWER_LANE_COMMON)
	$(call power_lane_stage,repair,flow/common/repair.tcl)

$(LANE_DIR)/detail_place.odb: $(LANE_DIR)/repair.odb flow/common/detail_place.tcl $(POWER_LANE_COMMON)
	$(call power_lane_stage,detail_place,flow/common/detail_place.tcl)

$(LANE_DIR)/place_timing.rpt: $(LANE_DIR)/detail_place.odb flow/common/report_place.tcl $(POWER_LANE_COMMON)
	$(call power_lane_stage,report_place,flow/common/report_place.tcl)

$(eval $(call power_back_end,cfr_lane,$(LANE_DIR),power_lane_stage,$(POWER_LANE_COMMON) $(LANE_BACK_END),,))

endif
