# Top stages on OpenROAD and the floorplan check

ROOT    ?= $(abspath .)
BUILD   ?= $(ROOT)/build
VARIANT ?= base
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOP_DIR     ?= $(BUILD)/cfr_top/$(VARIANT)
TOP_NETLIST ?= $(BUILD)/synth/cfr_top.v
TOP_SDC     ?= constraints/cfr_top_func.sdc
TOP_PARAMS   = flow/cfr_top/$(VARIANT).tcl
TOP_INPUTS   = flow/cfr_top/load.tcl flow/cfr_top/base.tcl $(TOP_PARAMS) $(TOP_SDC)

# Lane views come from the routed lane of the same revision (lane-views)
LANE_VIEWS ?= $(LANE_VIEWS_DIR)

top_env = TOP_PARAMS=$(TOP_PARAMS) TOP_BUILD=$(TOP_DIR) \
          TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) LANE_VIEWS=$(LANE_VIEWS)

top_stage = $(call run_stage,$(1),$(2),$(TOP_DIR),$(top_env) $(3))

.PHONY: top-floorplan top-pdn top-taps top-scan top-global-place \
        top-repair top-detail-place top-timing top-image top-place clean-top
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-taps: $(TOP_DIR)/taps.odb
top-scan: $(TOP_DIR)/scan.odb
top-global-place: $(TOP_DIR)/global_place.odb
top-repair: $(TOP_DIR)/repair.odb
top-detail-place: $(TOP_DIR)/detail_place.odb
top-timing: $(TOP_DIR)/reports/timing.rpt
top-image: $(TOP_DIR)/cfr_top.png
top-place: top-timing top-image

$(TOP_DIR)/floorplan.odb: $(TOP_NETLIST) flow/cfr_top/floorplan.tcl flow/pins/cfr_top.pins \
                          $(LANE_VIEWS)/cfr_lane.lef $(LANE_VIEWS)/cfr_lane_slow.lib $(TOP_INPUTS)
	$(call top_stage,floorplan,flow/cfr_top/floorplan.tcl)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb flow/cfr_top/pdn.tcl $(TOP_INPUTS)
	$(call top_stage,pdn,flow/cfr_top/pdn.tcl)

$(TOP_DIR)/taps.odb: $(TOP_DIR)/pdn.odb flow/cfr_top/taps.tcl $(TOP_INPUTS)
	$(call top_stage,taps,flow/cfr_top/taps.tcl)

ifeq ($(POWER_VARIANT),)
$(TOP_DIR)/scan.odb: $(TOP_DIR)/taps.odb flow/cfr_top/scan_swap.tcl $(TOP_INPUTS)
	$(call top_stage,scan,flow/cfr_top/scan_swap.tcl)

$(TOP_DIR)/global_place.odb: $(TOP_DIR)/scan.odb flow/cfr_top/global_place.tcl flow/cfr_top/ring_node.tcl $(TOP_INPUTS)
	$(call top_stage,global_place,flow/cfr_top/global_place.tcl)

$(TOP_DIR)/repair.odb: $(TOP_DIR)/global_place.odb flow/cfr_top/repair.tcl $(TOP_INPUTS)
	$(call top_stage,repair,flow/cfr_top/repair.tcl)

$(TOP_DIR)/detail_place.odb: $(TOP_DIR)/repair.odb flow/cfr_top/detail_place.tcl $(TOP_INPUTS)
	$(call top_stage,detail_place,flow/cfr_top/detail_place.tcl)

$(TOP_DIR)/reports/timing.rpt: $(TOP_DIR)/detail_place.odb flow/cfr_top/timing.tcl $(TOP_INPUTS)
	$(call top_stage,timing,flow/cfr_top/timing.tcl)
	@cat $(TOP_DIR)/reports/timing_summary.txt
endif

# KLayout draws the picture from the placed DEF, without a display
$(TOP_DIR)/cfr_top.png: $(TOP_DIR)/detail_place.odb flow/cfr_top/image.tcl flow/cfr_top/image.py
	$(call top_stage,image,flow/cfr_top/image.tcl)
	klayout -zz -r flow/cfr_top/image.py -rd flow_home=$(FLOW_HOME) \
	  -rd def_file=$(abspath $(TOP_DIR)/detail_place.def) \
	  -rd lane_lef=$(abspath $(LANE_VIEWS)/cfr_lane.lef) -rd image_file=$(abspath $@)

# Back end on the lane's stage scripts, with the routed lane as a macro
TOP_BACK_END = flow/common/setup.tcl flow/cfr_top/back_end.tcl flow/cfr_top/stage_hooks.tcl flow/cfr_top/base.tcl $(TOP_PARAMS) \
               constraints/cfr_top_func.sdc $(LANE_VIEWS)/cfr_lane.lef $(LANE_VIEWS)/cfr_lane_slow.lib \
               $(LANE_VIEWS)/cfr_lane_fast.lib
top_back_stage = $(call run_stage,$(1),$(2),$(TOP_DIR),CFR_ROOT=$(ROOT) CFR_LEVEL=cfr_top CFR_VARIANT=$(VARIANT) CFR_STAGE=$(1) \
                 CFR_DIR=$(TOP_DIR) CFR_LANE_VIEWS=$(LANE_VIEWS) $(3))

ifeq ($(POWER_VARIANT),)
$(eval $(call back_end,cfr_top,$(TOP_DIR),top_back_stage,$(TOP_BACK_END),\
  flow/cfr_top/clock_spine.tcl $(LANE_VIEWS)/cfr_lane_slow_clock.rpt,$(LANE_DIR)/final.gds))
endif

.PHONY: top-scan-stitch top-cts top-global-route top-detail-route top-final top-gds top-route-image \
        top-route-timing top-route top-signoff-files
top-scan-stitch: $(TOP_DIR)/scan_stitch.odb
top-cts: $(TOP_DIR)/hold.odb
top-global-route: $(TOP_DIR)/global_route_hold.odb
top-detail-route: $(TOP_DIR)/detail_route.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds
top-route-timing: $(TOP_DIR)/final_timing.rpt
top-route: top-gds top-route-timing

# Picture of the routed top, as for the placed one
top-route-image: $(TOP_DIR)/cfr_top_routed.png
$(TOP_DIR)/cfr_top_routed.png: $(TOP_DIR)/final.def flow/common/route_image.py
	klayout -zz -r flow/common/route_image.py -rd flow_home=$(FLOW_HOME) \
	  -rd def_file=$(abspath $(TOP_DIR)/final.def) -rd width=1600 -rd height=300 \
	  -rd lane_lef=$(abspath $(LANE_VIEWS)/cfr_lane.lef) -rd image_file=$(abspath $@)

# The sign-off configuration reads the base revision's files at fixed paths
top-signoff-files: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_NETLIST)
	@test "$(VARIANT)" = base || { echo "sign-off files come from the base revision, not $(VARIANT)"; exit 1; }
	ln -sfn $(VARIANT)/final.odb $(BUILD)/cfr_top/final.odb
	ln -sfn $(VARIANT)/final.gds $(BUILD)/cfr_top/final.gds
	ln -sfn $(TOP_NETLIST) $(BUILD)/cfr_top/synth.v

clean-top:
	rm -rf $(TOP_DIR)

# Floorplan and scan targets on a placed or routed database. The bad case
# puts one pin on the wrong edge and must make the check fail.
CHECK_STAGE ?= placed
# The revision whose rules a check applies: release 1.2's levels take their
# revision's
REVISION = $(if $(filter strip strip_power,$(VARIANT)),strip,base)
TOP_BASE_DIR ?= $(BUILD)/cfr_top/base
CHECK_REFERENCE = $(if $(filter strip strip_power,$(VARIANT)),$(TOP_BASE_DIR)/reports/pins.txt)
FLOORPLAN_CHECK = openroad -no_init -no_splash -threads $(THREADS) -exit tests/floorplan/check_floorplan.tcl

.PHONY: check-floorplan-top check-floorplan-lane check-floorplan-lane-bad check-floorplan-bad
TOP_CHECK_DB ?= $(TOP_DIR)/detail_place.odb
check-floorplan-top: $(TOP_CHECK_DB)
	CHECK_LEVEL=cfr_top CHECK_VARIANT=$(REVISION) CHECK_STAGE=$(CHECK_STAGE) \
	CHECK_DB=$< CHECK_PARAMS=$(TOP_PARAMS) CHECK_PINS=flow/pins/cfr_top.pins \
	CHECK_REFERENCE_PINS=$(CHECK_REFERENCE) $(FLOORPLAN_CHECK)

LANE_CHECK_DB ?= $(BUILD)/cfr_lane/$(VARIANT)/detail_place.odb
check-floorplan-lane: $(LANE_CHECK_DB)
	CHECK_LEVEL=cfr_lane CHECK_VARIANT=$(REVISION) CHECK_STAGE=$(CHECK_STAGE) \
	CHECK_DB=$< CHECK_PARAMS=flow/cfr_lane/$(VARIANT).tcl CHECK_PINS=flow/cfr_lane/pins.tcl \
	$(FLOORPLAN_CHECK)

# The same check must fail when a pin group is moved to another edge
check-floorplan-lane-bad: $(LANE_CHECK_DB)
	@if CHECK_LEVEL=cfr_lane CHECK_VARIANT=$(REVISION) CHECK_STAGE=$(CHECK_STAGE) \
	    CHECK_DB=$< CHECK_PARAMS=flow/cfr_lane/$(VARIANT).tcl \
	    CHECK_PINS="flow/cfr_lane/pins.tcl tests/cases/floorplan_lane_pin_wrong_edge.tcl" \
	    $(FLOORPLAN_CHECK); then \
	  echo "check-floorplan-lane-bad: the check passed a pin group on the wrong edge"; exit 1; \
	else \
	  echo "check-floorplan-lane-bad: the check failed as it must"; \
	fi

check-floorplan-bad: $(TOP_CHECK_DB)
	@if CHECK_LEVEL=cfr_top CHECK_VARIANT=$(REVISION) CHECK_STAGE=$(CHECK_STAGE) \
	    CHECK_DB=$< CHECK_PARAMS=$(TOP_PARAMS) CHECK_PINS="flow/pins/cfr_top.pins tests/cases/floorplan_pin_wrong_edge.pins" \
	    $(FLOORPLAN_CHECK); then \
	  echo "check-floorplan-bad: the check passed a pin on the wrong edge"; exit 1; \
	else \
	  echo "check-floorplan-bad: the check failed as it must"; \
	fi
