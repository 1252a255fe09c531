# Views and files for the chip, for each level of one revision
# The writers put their files in the level's views folder, and handoff/ holds
# copies and links only. GDS and SPEF are links into the level's folder, so
# pack a handoff folder with tar -h or cp -L.

HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = func shift
LANE_HANDOFF    = $(LANE_DIR)/handoff
TOP_HANDOFF     = $(TOP_DIR)/handoff
LANE_CHIP_VIEWS = $(LANE_DIR)/views
TOP_CHIP_VIEWS  = $(TOP_DIR)/views

handoff_files = $(addprefix $(1)/$(2),.gds .lef .v .pins) \
                $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib $(1)/$(2)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(1)/$(2)_$(mode).sdc)

.PHONY: handoff lane-handoff top-handoff

# The strip's levels are built from the start netlists, so a plain call with
# VARIANT=strip would name the synthesized netlists as their source and could
# rebuild them from there. It goes through mk/strip.mk's call instead.
ifeq ($(VARIANT)$(origin STRIP_LANE_DIR),stripundefined)
handoff lane-handoff top-handoff:
	$(if $(STRIP_MAKE),$(STRIP_MAKE) $@,@echo "the strip's hand-off needs mk/strip.mk"; exit 1)
else
handoff: lane-handoff top-handoff
lane-handoff: $(LANE_HANDOFF)/SHA1SUMS
top-handoff: $(TOP_HANDOFF)/SHA1SUMS
endif

checksums = cd $(@D) && sha1sum $(notdir $^) > $(@F) && ls -lL $(notdir $^)

$(LANE_HANDOFF)/SHA1SUMS: $(call handoff_files,$(LANE_HANDOFF),cfr_lane)
	$(checksums)

$(TOP_HANDOFF)/SHA1SUMS: $(call handoff_files,$(TOP_HANDOFF),cfr_top)
	$(checksums)

# Copies and links
# The platform has one set of extraction rules, so every corner's SPEF is the
# one extraction of the routed level.
# handoff_copies FOLDER, CELL, LEVEL FOLDER, VIEWS FOLDER, CHIP VIEWS FOLDER
define handoff_copies
$(1)/$(2).gds: $(3)/final.gds
	@mkdir -p $$(@D)
	ln -sfn ../final.gds $$@

$(1)/$(2)_%.spef: $(3)/final.spef
	@mkdir -p $$(@D)
	ln -sfn ../final.spef $$@

$(1)/$(2).v: $(3)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/$(2).lef: $(4)/$(2).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/$(2)_%.lib: $(4)/$(2)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/$(2)_%.sdc: $(5)/$(2)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/$(2).pins: $(5)/$(2).pins
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_copies,$(LANE_HANDOFF),cfr_lane,$(LANE_DIR),$(LANE_VIEWS_DIR),$(LANE_CHIP_VIEWS)))
$(eval $(call handoff_copies,$(TOP_HANDOFF),cfr_top,$(TOP_DIR),$(TOP_CHIP_VIEWS),$(TOP_CHIP_VIEWS)))

# Constraints of each mode with the clocks propagated, and the pin order
# Static patterns keep make from taking the files for intermediates
$(foreach mode,$(HANDOFF_MODES),$(LANE_CHIP_VIEWS)/cfr_lane_$(mode).sdc): $(LANE_CHIP_VIEWS)/cfr_lane_%.sdc: \
  $(LANE_DIR)/final.spef flow/common/handoff_sdc.tcl constraints/cfr_lane_%.sdc $(LANE_COMMON)
	$(call lane_stage,handoff_sdc_$*,flow/common/handoff_sdc.tcl,CFR_MODE=$* CFR_HANDOFF=$(LANE_CHIP_VIEWS))

$(LANE_CHIP_VIEWS)/cfr_lane.pins: $(LANE_DIR)/final.odb flow/common/handoff_pins.tcl
	$(call lane_stage,handoff_pins,flow/common/handoff_pins.tcl,CFR_HANDOFF=$(LANE_CHIP_VIEWS))

# Top abstract and timing views over the lanes' views, one session a corner
# (the lane's come with lane-views), the constraints of each mode with the
# clocks propagated, and the pin order
# top_chip_views FOLDER, VIEWS FOLDER, STAGE MACRO
define top_chip_views
$(2)/cfr_top.lef: $(1)/final.spef flow/cfr_top/views.tcl $$(TOP_BACK_END)
	$$(call $(3),views_slow,flow/cfr_top/views.tcl,CFR_CORNER=slow CFR_VIEWS=$(2))

$(2)/cfr_top_slow.lib: $(2)/cfr_top.lef
	$$(written_with)

$(2)/cfr_top_fast.lib: $(1)/final.spef flow/cfr_top/views.tcl $$(TOP_BACK_END)
	$$(call $(3),views_fast,flow/cfr_top/views.tcl,CFR_CORNER=fast CFR_VIEWS=$(2))

$(2)/cfr_top_typical.lib: $(1)/final.spef flow/cfr_top/views.tcl $$(TOP_BACK_END) $$(LANE_VIEWS)/cfr_lane_typical.lib
	$$(call $(3),views_typical,flow/cfr_top/views.tcl,CFR_CORNER=typical CFR_VIEWS=$(2))

$$(foreach mode,$$(HANDOFF_MODES),$(2)/cfr_top_$$(mode).sdc): $(2)/cfr_top_%.sdc: \
  $(1)/final.spef flow/common/handoff_sdc.tcl constraints/cfr_top_%.sdc $$(TOP_BACK_END)
	$$(call $(3),handoff_sdc_$$*,flow/common/handoff_sdc.tcl,CFR_MODE=$$* CFR_HANDOFF=$(2))

$(2)/cfr_top.pins: $(1)/final.odb flow/common/handoff_pins.tcl
	$$(call $(3),handoff_pins,flow/common/handoff_pins.tcl,CFR_HANDOFF=$(2))
endef

$(eval $(call top_chip_views,$(TOP_DIR),$(TOP_CHIP_VIEWS),top_back_stage))

