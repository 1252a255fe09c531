# Release 1.1 ECO on each revision's released routed top. The ECO's folder
# holds the same stage files as a top's, from the routed database on.

ECO_TOP_DIR ?= $(TOP_DIR)/eco
override ECO_TOP_DIR := $(abspath $(ECO_TOP_DIR))
ECO_INPUTS   = flow/cfr_top/eco_format.tcl $(TOP_BACK_END)

eco_stage = $(call run_stage,$(1),$(2),$(ECO_TOP_DIR),CFR_ROOT=$(ROOT) CFR_LEVEL=cfr_top CFR_VARIANT=$(VARIANT) CFR_STAGE=$(1) \
            CFR_DIR=$(ECO_TOP_DIR) CFR_LANE_VIEWS=$(LANE_VIEWS) CFR_ECO_START=$(TOP_DIR)/final.odb $(3))

.PHONY: eco-top-edit eco-top-place eco-top-route eco-top strip-eco-top strip-eco-top-place strip-eco-top-route
eco-top-edit: $(ECO_TOP_DIR)/eco_edit.odb
eco-top-place: $(ECO_TOP_DIR)/eco_place.odb
eco-top-route: $(ECO_TOP_DIR)/detail_route.odb
eco-top: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_DIR)/final_timing.rpt

$(ECO_TOP_DIR)/eco_edit.odb: $(TOP_DIR)/final.odb $(ECO_INPUTS)
	$(call eco_stage,eco_edit,flow/cfr_top/eco_format.tcl,CFR_ECO_STEP=edit)

$(ECO_TOP_DIR)/eco_place.odb: $(ECO_TOP_DIR)/eco_edit.odb $(ECO_INPUTS)
	$(call eco_stage,eco_hold,flow/cfr_top/eco_format.tcl,CFR_ECO_STEP=hold)

$(ECO_TOP_DIR)/detail_route.odb: $(ECO_TOP_DIR)/eco_place.odb $(ECO_INPUTS)
	$(call eco_stage,eco_route,flow/cfr_top/eco_format.tcl,CFR_ECO_STEP=route)

$(eval $(call back_end_finish,cfr_top,$(ECO_TOP_DIR),eco_stage,$(TOP_BACK_END),$(LANE_DIR)/final.gds))

strip-eco-top:
	$(STRIP_MAKE) eco-top

strip-eco-top-place:
	$(STRIP_MAKE) eco-top-place

strip-eco-top-route:
	$(STRIP_MAKE) eco-top-route

# Hand-off views of the ECO'd top, as for a released one
ECO_HANDOFF    = $(ECO_TOP_DIR)/handoff
ECO_CHIP_VIEWS = $(ECO_TOP_DIR)/views

.PHONY: eco-top-handoff strip-eco-top-handoff
eco-top-handoff: $(ECO_HANDOFF)/SHA1SUMS

$(ECO_HANDOFF)/SHA1SUMS: $(call handoff_files,$(ECO_HANDOFF),cfr_top)
	$(checksums)

$(eval $(call handoff_copies,$(ECO_HANDOFF),cfr_top,$(ECO_TOP_DIR),$(ECO_CHIP_VIEWS),$(ECO_CHIP_VIEWS)))
$(eval $(call top_chip_views,$(ECO_TOP_DIR),$(ECO_CHIP_VIEWS),eco_stage))

strip-eco-top-handoff:
	$(STRIP_MAKE) eco-top-handoff

# Fillers: every released filler that the ECO removed must lie under one of
# its cells. The sign-off's frozen placement leaves fillers out, so this is
# the check of them. The bad case takes away one released filler of the
# north channel, where the ECO places nothing.
ECO_FILLER_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
                  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef $(LANE_VIEWS)/cfr_lane.lef

.PHONY: eco-check-fillers eco-check-fillers-bad
eco-check-fillers: $(ECO_TOP_DIR)/final.def
	python3 scripts/eco_fillers.py $(TOP_DIR)/final.def $< $(ECO_FILLER_LEFS)

eco-check-fillers-bad: $(ECO_TOP_DIR)/final.def
	@filler=$$(awk '$$1 == "-" && $$2 ~ /^FILLER_/ && $$(NF - 3) > north { north = $$(NF - 3); name = $$2 } END { print name }' \
	  $(TOP_DIR)/final.def) && \
	awk -v filler=$$filler '$$1 == "COMPONENTS" && !seen { $$2 = $$2 - 1; seen = 1 } !($$1 == "-" && $$2 == filler)' $< \
	  > $(ECO_TOP_DIR)/final_filler_bad.def
	@python3 scripts/eco_fillers.py $(TOP_DIR)/final.def $(ECO_TOP_DIR)/final_filler_bad.def $(ECO_FILLER_LEFS); \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "eco-check-fillers-bad: the check failed as it must"; \
	else \
	  echo "eco-check-fillers-bad: the check exited $$status on a filler removed away from the ECO, not 1"; exit 1; \
	fi

# The ECO's paths and the synchronizer's clock slew at SS, TT and FF, on the
# released top (before) and the ECO'd top (after)
ECO_REPORT_CORNERS = SS TT FF

.PHONY: eco-top-report strip-eco-top-report
eco-top-report: $(foreach corner,$(ECO_REPORT_CORNERS),$(ECO_TOP_DIR)/eco_timing_$(corner).rpt $(ECO_TOP_DIR)/released_timing_$(corner).rpt)
	@cat $^

$(ECO_TOP_DIR)/eco_timing_%.rpt: $(ECO_TOP_DIR)/final.spef flow/cfr_top/eco_report.tcl $(TOP_BACK_END)
	$(call eco_stage,eco_timing_$*,flow/cfr_top/eco_report.tcl,CFR_PROCESS=$* CFR_ECO_REPORT=$@)

$(ECO_TOP_DIR)/released_timing_%.rpt: $(TOP_DIR)/final.spef flow/cfr_top/eco_report.tcl $(TOP_BACK_END)
	$(call top_back_stage,released_timing_$*,flow/cfr_top/eco_report.tcl,CFR_PROCESS=$* CFR_ECO_REPORT=$@)

strip-eco-top-report:
	$(STRIP_MAKE) eco-top-report

.PHONY: strip-eco-check-fillers
strip-eco-check-fillers:
	$(STRIP_MAKE) eco-check-fillers

# Picture of the ECO'd top, as for a released one
.PHONY: eco-top-route-image
eco-top-route-image: $(ECO_TOP_DIR)/cfr_top_routed.png
$(ECO_TOP_DIR)/cfr_top_routed.png: $(ECO_TOP_DIR)/final.def flow/common/route_image.py
	klayout -zz -r flow/common/route_image.py -rd flow_home=$(FLOW_HOME) \
	  -rd def_file=$(abspath $<) -rd width=1600 -rd height=300 \
	  -rd lane_lef=$(abspath $(LANE_VIEWS)/cfr_lane.lef) -rd image_file=$(abspath $@)

.PHONY: strip-eco-top-route-image
strip-eco-top-route-image:
	$(STRIP_MAKE) eco-top-route-image

# The finish stage reads the slew-repaired routed database, which its
# released rule takes only through the Vt swap list. A new routing with the
# same swaps would leave the old final database standing, so the ECO's names
# it too.
$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/slew_repair.odb
