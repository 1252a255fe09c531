# Release 1.2: power recovery on both revisions
# The release 1.2 lane (VARIANT=power, build/cfr_lane/power) starts from the
# lane's synthesis and the released floorplan stages. From the scan swap on,
# each stage runs the released script of its name through flow/power/stage.tcl,
# which wraps the clock tree, parasitics and hold repair commands with the
# release 1.2 settings, or the release 1.2 script where the stage has one.

POWER_COMMON = flow/power/hooks.tcl flow/power/stage.tcl flow/power/layer_rc.tcl flow/power/hold_margins.tcl \
               flow/cfr_top/ring_node.tcl

# Back end of a release 1.2 level from the clock tree, as back_end in
# mk/back_end.mk
# power_back_end LEVEL, FOLDER, STAGE MACRO, INPUTS, CLOCK TREE INPUTS, OTHER GDS
define power_back_end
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
power_lane_stage = $(call lane_stage,$(1),flow/power/stage.tcl,CFR_STAGE_SCRIPT=$(2) $(3))

# The strip's levels take their scan swap and stitching from mk/strip.mk
ifeq ($(VARIANT),power)
$(LANE_DIR)/scan.odb: $(LANE_DIR)/pdn.odb flow/common/scan_swap.tcl $(POWER_LANE_COMMON)
	$(call power_lane_stage,scan,flow/common/scan_swap.tcl)

$(LANE_DIR)/scan_stitch.odb: $(LANE_DIR)/detail_place.odb flow/power/scan_stitch.tcl flow/common/scan_stitch.tcl \
                             $(POWER_LANE_COMMON) $(LANE_BACK_END)
	$(call power_lane_stage,scan_stitch,flow/common/scan_stitch.tcl)
	@cat $(LANE_DIR)/scan_chains.txt
endif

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

# Release 1.2 top. Its front-end stages run the top's released scripts through
# the same hooks.
ifneq ($(POWER_VARIANT),)

POWER_TOP_SETTINGS = flow/cfr_top/power_settings.tcl flow/cfr_top/power_hooks.tcl
POWER_TOP_INPUTS = $(TOP_INPUTS) $(POWER_TOP_SETTINGS) $(POWER_COMMON)
power_top_front = $(call top_stage,$(1),flow/power/stage.tcl,CFR_ROOT=$(ROOT) CFR_STAGE_SCRIPT=$(2))
power_top_back = $(call top_back_stage,$(1),flow/power/stage.tcl,CFR_STAGE_SCRIPT=$(2) $(3))

ifeq ($(VARIANT),power)
$(TOP_DIR)/scan.odb: $(TOP_DIR)/taps.odb flow/cfr_top/scan_swap.tcl $(POWER_TOP_INPUTS)
	$(call power_top_front,scan,flow/cfr_top/scan_swap.tcl)

$(TOP_DIR)/scan_stitch.odb: $(TOP_DIR)/detail_place.odb flow/power/scan_stitch.tcl flow/common/scan_stitch.tcl \
                            $(POWER_TOP_SETTINGS) $(POWER_COMMON) $(TOP_BACK_END)
	$(call power_top_back,scan_stitch,flow/common/scan_stitch.tcl)
	@cat $(TOP_DIR)/scan_chains.txt
endif

$(TOP_DIR)/global_place.odb: $(TOP_DIR)/scan.odb flow/cfr_top/global_place.tcl $(POWER_TOP_INPUTS)
	$(call power_top_front,global_place,flow/cfr_top/global_place.tcl)

$(TOP_DIR)/repair.odb: $(TOP_DIR)/global_place.odb flow/cfr_top/repair.tcl $(POWER_TOP_INPUTS)
	$(call power_top_front,repair,flow/cfr_top/repair.tcl)

$(TOP_DIR)/detail_place.odb: $(TOP_DIR)/repair.odb flow/cfr_top/detail_place.tcl $(POWER_TOP_INPUTS)
	$(call power_top_front,detail_place,flow/cfr_top/detail_place.tcl)

$(TOP_DIR)/reports/timing.rpt: $(TOP_DIR)/detail_place.odb flow/cfr_top/timing.tcl $(POWER_TOP_INPUTS)
	$(call power_top_front,timing,flow/cfr_top/timing.tcl)
	@cat $(TOP_DIR)/reports/timing_summary.txt

$(eval $(call power_back_end,cfr_top,$(TOP_DIR),power_top_back,$(POWER_TOP_SETTINGS) $(POWER_COMMON) $(TOP_BACK_END),\
  flow/cfr_top/clock_spine.tcl $(LANE_VIEWS)/cfr_lane_slow_clock.rpt,$(LANE_DIR)/final.gds))

endif

# Hold buffers anywhere in the instance path, by class. The base's bound is
# half of release 1.1's count (1,666 in the lane, 2,379 at the top); the
# strip's counts are reported.
HOLD_COUNT = openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/hold_count.tcl
HOLD_COUNT_LANE_MAX = $(if $(filter power,$(VARIANT)),833)
HOLD_COUNT_TOP_MAX = $(if $(filter power,$(VARIANT)),1189)

# hold_count DATABASE, OUTPUT STEM, TITLE, MAXIMUM, EDIT
hold_count = COUNT_DB=$(1) COUNT_OUT=$(2).txt COUNT_LIST=$(2).list COUNT_TITLE="$(3)" COUNT_MAX=$(4) \
  COUNT_EDIT=$(5) $(HOLD_COUNT) > $(2).log 2>&1

.PHONY: check-hold-count-lane check-hold-count-top check-hold-count-bad
# The counts read the databases as they stand and build nothing
check-hold-count-lane:
	@test -e $(LANE_DIR)/final.odb || { echo "$(LANE_DIR)/final.odb is missing, build it first"; exit 2; }
	@$(call hold_count,$(LANE_DIR)/final.odb,$(LANE_DIR)/hold_count,cfr_lane $(VARIANT) routed,$(HOLD_COUNT_LANE_MAX),) \
	  ; status=$$?; cat $(LANE_DIR)/hold_count.txt; exit $$status

check-hold-count-top:
	@test -e $(TOP_DIR)/final.odb || { echo "$(TOP_DIR)/final.odb is missing, build it first"; exit 2; }
	@$(call hold_count,$(TOP_DIR)/final.odb,$(TOP_DIR)/hold_count,cfr_top $(VARIANT) routed,$(HOLD_COUNT_TOP_MAX),) \
	  ; status=$$?; cat $(TOP_DIR)/hold_count.txt; exit $$status

# The lane with 900 more hold cells named inside u_writer must fail the bound
check-hold-count-bad:
	@test -e $(LANE_DIR)/final.odb || { echo "$(LANE_DIR)/final.odb is missing, build it first"; exit 2; }
	@if $(call hold_count,$(LANE_DIR)/final.odb,$(LANE_DIR)/hold_count_bad,cfr_lane $(VARIANT) with 900 cells in a module,833,tests/cases/hold_buffers_in_module.tcl); then \
	  cat $(LANE_DIR)/hold_count_bad.txt; echo "check-hold-count-bad: the count passed 900 more hold cells"; exit 1; \
	elif grep -q '^FAIL' $(LANE_DIR)/hold_count_bad.txt && \
	     [ $$(awk '/^in a module/ {print $$4}' $(LANE_DIR)/hold_count_bad.txt) -ge 900 ]; then \
	  cat $(LANE_DIR)/hold_count_bad.txt; echo "check-hold-count-bad: the count failed as it must"; \
	else \
	  tail -n 20 $(LANE_DIR)/hold_count_bad.log; echo "check-hold-count-bad: the count stopped without judging"; exit 1; \
	fi

# Strip revision of release 1.2: the strip's steps (mk/strip.mk) from
# release 1.2's base levels
POWER_STRIP = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) STRIP_VARIANT=strip_power \
              STRIP_BASE_LANE_DIR=$(BUILD)/cfr_lane/power STRIP_BASE_TOP_DIR=$(BUILD)/cfr_top/power \
              STRIP_BASE_LANE_VIEWS=$(BUILD)/cfr_lane/power/views STRIP_LANE_DIR=$(BUILD)/cfr_lane/strip_power \
              STRIP_TOP_DIR=$(BUILD)/cfr_top/strip_power

power-strip-%:
	$(POWER_STRIP) strip-$*

# Files that the release 1.2 configurations name. files.synth is the lane's
# synthesis, or the patched top's resynthesis, beside each layout.
.PHONY: power-lane-signoff-files power-strip-lane-signoff-files power-strip-top-signoff-files
power-lane-signoff-files:
	$(MAKE) --no-print-directory VARIANT=power lane-gds lane-views
	ln -sfn $(BUILD)/synth/cfr_lane.v $(BUILD)/cfr_lane/power/synth.v

power-strip-lane-signoff-files:
	$(POWER_STRIP) strip-make-lane-gds strip-make-lane-views
	ln -sfn $(BUILD)/synth/cfr_lane.v $(BUILD)/cfr_lane/strip_power/synth.v

power-strip-top-signoff-files:
	$(POWER_STRIP) strip-make-top-gds
	ln -sfn $(BUILD)/eco/synth/cfr_top.v $(BUILD)/cfr_top/strip_power/synth.v
