# Release 1.1 ECO on each revision's released routed top. The ECO's folder
# holds the same stage files as a top's, from the routed database on.

ECO_TOP_DIR ?= $(TOP_DIR)/eco
override ECO_TOP_DIR := $(abspath $(ECO_TOP_DIR))
ECO_INPUTS   = flow/cfr_top/eco_format.tcl $(TOP_BACK_END)

eco_stage = $(call run_stage,$(1),$(2),$(ECO_TOP_DIR),CFR_ROOT=$(ROOT) CFR_LEVEL=cfr_top CFR_VARIANT=$(VARIANT) \
            CFR_DIR=$(ECO_TOP_DIR) CFR_LANE_VIEWS=$(LANE_VIEWS) CFR_ECO_START=$(TOP_DIR)/final.odb $(3))

.PHONY: eco-top-edit eco-top-place eco-top-route eco-top strip-eco-top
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
