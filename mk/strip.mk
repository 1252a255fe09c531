# Strip revision: both levels built again from the base's scan-stitched
# netlists, without synthesis or scan stitching, on the strip's outlines.
# The strip-* targets call the level targets with VARIANT=strip and the start
# netlists, so that nothing of the strip depends on synthesis.

ROOT      ?= $(abspath .)
BUILD     ?= $(ROOT)/build
VARIANT   ?= base
THREADS   ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# The signed-off base. Its stitched databases give the start netlists.
STRIP_BASE_LANE_DIR   ?= $(BUILD)/cfr_lane/base
STRIP_BASE_TOP_DIR    ?= $(BUILD)/cfr_top/base
STRIP_BASE_LANE_VIEWS ?= $(BUILD)/cfr_lane/views
STRIP_LANE_DIR        ?= $(BUILD)/cfr_lane/strip
STRIP_TOP_DIR         ?= $(BUILD)/cfr_top/strip
STRIP_LANE_START       = $(STRIP_LANE_DIR)/start/cfr_lane_stitched.v
STRIP_TOP_START        = $(STRIP_TOP_DIR)/start/cfr_top_stitched.v
STRIP_LANE_INPUT       = $(STRIP_LANE_DIR)/start/cfr_lane_unbuffered.v
STRIP_TOP_INPUT        = $(STRIP_TOP_DIR)/start/cfr_top_unbuffered.v

# Release 1.2's strip (strip_power) takes the same steps from release 1.2's
# base
STRIP_VARIANT ?= strip
OPENROAD_STRIP = openroad -no_init -no_splash -threads $(THREADS) -exit
STRIP_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) VARIANT=$(STRIP_VARIANT) \
                 LANE_NETLIST=$(STRIP_LANE_INPUT) TOP_NETLIST=$(STRIP_TOP_INPUT) \
                 STRIP_LANE_DIR=$(STRIP_LANE_DIR) STRIP_TOP_DIR=$(STRIP_TOP_DIR) \
                 LANE_DIR=$(STRIP_LANE_DIR) TOP_DIR=$(STRIP_TOP_DIR)

.PHONY: strip-start strip-lane-route strip-top-route strip-lane-signoff-files strip-top-signoff-files \
        check-netlist-frozen-lane check-netlist-frozen-top check-netlist-frozen-bad \
        check-pins-strip check-pins-strip-bad

# Start netlists
# The base is signed off elsewhere and never rebuilt from here, so its
# stitched database is no prerequisite that make could remake. The recipe
# runs every time and writes the start again only when that database or the
# script changed. The database must be the one that the base's clock tree
# stage was built from, or the start would not be the netlist that was
# signed off. Taps are left out, since the strip places its own.
# strip_start BASE FOLDER, LEVEL
strip_start = @mkdir -p $(dir $@) && \
  test -e $(1)/scan_stitch.odb -a -e $(1)/cts.odb.inputs || { echo "no stitched base database in $(1)"; exit 1; } && \
  sha=$$(sha1sum $(1)/scan_stitch.odb | cut -c1-40) && \
  { grep -q "^$$sha " $(1)/cts.odb.inputs || \
    { echo "$(1)/scan_stitch.odb is not the database that its cts stage was built from"; exit 1; }; } && \
  if [ -e $@ ] && sha1sum $(1)/scan_stitch.odb scripts/strip_start.tcl | cmp -s - $@.inputs; then :; else \
    START_DB=$(1)/scan_stitch.odb START_OUT=$(dir $@) START_LEVEL=$(2) \
      $(OPENROAD_STRIP) -log $(dir $@)start.log scripts/strip_start.tcl > /dev/null \
    && sha1sum $(1)/scan_stitch.odb scripts/strip_start.tcl > $@.inputs \
    || { rm -f $@; tail -n 20 $(dir $@)start.log; exit 1; }; \
  fi

.PHONY: strip-base-stitched
strip-base-stitched:

strip-start: $(STRIP_LANE_START) $(STRIP_TOP_START)

$(STRIP_LANE_START): scripts/strip_start.tcl strip-base-stitched
	$(call strip_start,$(STRIP_BASE_LANE_DIR),cfr_lane)

$(STRIP_TOP_START): scripts/strip_start.tcl strip-base-stitched
	$(call strip_start,$(STRIP_BASE_TOP_DIR),cfr_top)

$(STRIP_LANE_START:.v=.def) $(STRIP_LANE_INPUT): $(STRIP_LANE_START)
	$(written_with)

$(STRIP_TOP_START:.v=.def) $(STRIP_TOP_INPUT): $(STRIP_TOP_START)
	$(written_with)

# Logic views of the start netlists, for the frozen netlist check
NETLIST_DUMP = scripts/netlist_frozen/dump.tcl scripts/netlist_frozen/restore_names.tcl
KIT_MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

# netlist_dump INPUT, LEVEL, LISTING, LEFS, EDIT
netlist_dump = NETLIST_INPUT=$(1) NETLIST_LEVEL=$(2) NETLIST_OUT=$(3) NETLIST_LEFS="$(4)" NETLIST_EDIT=$(5) \
  $(OPENROAD_STRIP) -log $(3:.txt=.log) scripts/netlist_frozen/dump.tcl > /dev/null \
  || { tail -n 20 $(3:.txt=.log); exit 2; }

$(STRIP_LANE_START:.v=.txt): $(STRIP_LANE_START) $(NETLIST_DUMP)
	$(call netlist_dump,$<,cfr_lane,$@,$(KIT_MACRO_LEFS))

$(STRIP_TOP_START:.v=.txt): $(STRIP_TOP_START) $(NETLIST_DUMP)
	$(call netlist_dump,$<,cfr_top,$@,$(KIT_MACRO_LEFS) $(STRIP_BASE_LANE_VIEWS)/cfr_lane.lef)

# A level's database against its start: logic cells by name and function,
# their inputs through repeaters, ports and every scan chain in order
# frozen_check DATABASE, LEVEL, START LISTING, FOLDER
frozen_check = $(call netlist_dump,$(1),$(2),$(4)/netlist_$(notdir $(basename $(1))).txt,) && \
  python3 scripts/netlist_frozen/compare.py $(3) $(4)/netlist_$(notdir $(basename $(1))).txt \
    > $(4)/netlist_frozen.txt; \
  status=$$?; grep -v '^PASS chain' $(4)/netlist_frozen.txt; [ $$status -eq 0 ]

FROZEN_STAGE ?= final

check-netlist-frozen-lane: $(STRIP_LANE_START:.v=.txt)
	@$(call frozen_check,$(STRIP_LANE_DIR)/$(FROZEN_STAGE).odb,cfr_lane,$<,$(STRIP_LANE_DIR))

check-netlist-frozen-top: $(STRIP_TOP_START:.v=.txt)
	@$(call frozen_check,$(STRIP_TOP_DIR)/$(FROZEN_STAGE).odb,cfr_top,$<,$(STRIP_TOP_DIR))

# The base's own routed lane with two SI nets swapped and one gate changed
FROZEN_BAD_DB  ?= $(STRIP_BASE_LANE_DIR)/final.odb
FROZEN_BAD_DIR ?= $(STRIP_LANE_DIR)/frozen_bad

check-netlist-frozen-bad: $(STRIP_LANE_START:.v=.txt)
	@mkdir -p $(FROZEN_BAD_DIR)
	@$(call netlist_dump,$(FROZEN_BAD_DB),cfr_lane,$(FROZEN_BAD_DIR)/netlist.txt,,tests/cases/frozen_netlist_changed.tcl)
	@python3 scripts/netlist_frozen/compare.py $< $(FROZEN_BAD_DIR)/netlist.txt > $(FROZEN_BAD_DIR)/check.txt; \
	status=$$?; \
	grep '^FAIL' $(FROZEN_BAD_DIR)/check.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL cells of another function: 1 ' $(FROZEN_BAD_DIR)/check.txt \
	    && [ $$(grep -c '^FAIL chain ' $(FROZEN_BAD_DIR)/check.txt) -eq 2 ]; then \
	  echo "check-netlist-frozen-bad: the check failed as it must"; \
	else \
	  echo "check-netlist-frozen-bad: the check exited $$status without failing the changed gate and two chains"; exit 1; \
	fi

# Stages of the strip that differ from the base. These recipes replace the
# base's scan swap and stitching for the same targets, so make warns that it
# overrides their recipes.
ifneq ($(filter strip strip_power,$(VARIANT)),)

# The start netlist holds scan flops already, so the scan swap stage only
# hands its database on
$(LANE_DIR)/scan.odb: $(LANE_DIR)/pdn.odb $(LANE_NETLIST)
	@if $(current); then touch $@ && sha1sum $^ > $@.inputs; else \
	  cp $(LANE_DIR)/pdn.odb $@ && sha1sum $^ > $@.inputs; fi

$(TOP_DIR)/scan.odb: $(TOP_DIR)/taps.odb $(TOP_NETLIST)
	@if $(current); then touch $@ && sha1sum $^ > $@.inputs; else \
	  cp $(TOP_DIR)/taps.odb $@ && sha1sum $^ > $@.inputs; fi

# In place of stitching, the placed netlist is held to the start. The clock
# tree is built only on a database that passes.
$(LANE_DIR)/scan_stitch.odb: $(LANE_DIR)/detail_place.odb $(STRIP_LANE_START:.v=.txt) scripts/netlist_frozen/compare.py
	@if $(current); then touch $@ && sha1sum $^ > $@.inputs; else \
	  { $(call frozen_check,$(LANE_DIR)/detail_place.odb,cfr_lane,$(STRIP_LANE_START:.v=.txt),$(LANE_DIR)); } \
	  && cp $(LANE_DIR)/detail_place.odb $@ && sha1sum $^ > $@.inputs; fi

$(TOP_DIR)/scan_stitch.odb: $(TOP_DIR)/detail_place.odb $(STRIP_TOP_START:.v=.txt) scripts/netlist_frozen/compare.py
	@if $(current); then touch $@ && sha1sum $^ > $@.inputs; else \
	  { $(call frozen_check,$(TOP_DIR)/detail_place.odb,cfr_top,$(STRIP_TOP_START:.v=.txt),$(TOP_DIR)); } \
	  && cp $(TOP_DIR)/detail_place.odb $@ && sha1sum $^ > $@.inputs; fi

endif

# Both levels to GDS
strip-lane-route: $(STRIP_LANE_INPUT)
	$(STRIP_MAKE) lane-route

strip-top-route: $(STRIP_LANE_INPUT) $(STRIP_TOP_INPUT)
	$(STRIP_MAKE) top-route

# Files that the strip's sign-off configurations name. files.synth stays the
# base's synthesized netlist, since the strip synthesizes nothing.
strip-lane-signoff-files: $(STRIP_LANE_START:.v=.def)
	$(STRIP_MAKE) lane-gds lane-views
	ln -sfn $$(readlink -f $(BUILD)/cfr_lane/synth.v) $(STRIP_LANE_DIR)/synth.v

strip-top-signoff-files: $(STRIP_TOP_START:.v=.def)
	$(STRIP_MAKE) top-gds
	ln -sfn $$(readlink -f $(BUILD)/cfr_top/synth.v) $(STRIP_TOP_DIR)/synth.v

# The project's checks on the strip's levels, as make check-NAME runs them on
# the base, and any other target through the strip's call
strip-check-%:
	$(STRIP_MAKE) check-$*

strip-make-%:
	$(STRIP_MAKE) $*

# Top pins against the base's routed top
PINS_BASE_DB  ?= $(STRIP_BASE_TOP_DIR)/final.odb
PINS_STRIP_DB ?= $(STRIP_TOP_DIR)/final.odb
PINS_DIR      ?= $(STRIP_TOP_DIR)/pins

# pin_order DATABASE, FILE, EDIT
pin_order = PINS_DB=$(1) PINS_OUT=$(2) PINS_EDIT=$(3) $(OPENROAD_STRIP) -log $(2:.txt=.log) scripts/pin_order.tcl > /dev/null \
  || { tail -n 20 $(2:.txt=.log); exit 2; }

check-pins-strip:
	@mkdir -p $(PINS_DIR)
	@$(call pin_order,$(PINS_BASE_DB),$(PINS_DIR)/base.txt,)
	@$(call pin_order,$(PINS_STRIP_DB),$(PINS_DIR)/strip.txt,)
	python3 scripts/compare_pins.py $(PINS_DIR)/base.txt $(PINS_DIR)/strip.txt

# The strip's top with in_data[100] one track east
check-pins-strip-bad:
	@mkdir -p $(PINS_DIR)
	@$(call pin_order,$(PINS_BASE_DB),$(PINS_DIR)/base.txt,)
	@$(call pin_order,$(PINS_STRIP_DB),$(PINS_DIR)/strip_bad.txt,tests/cases/pins_strip_moved.tcl)
	@python3 scripts/compare_pins.py $(PINS_DIR)/base.txt $(PINS_DIR)/strip_bad.txt > $(PINS_DIR)/bad.txt; \
	status=$$?; \
	cat $(PINS_DIR)/bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL north: 386 pins, 1 off .*in_data\[100\]' $(PINS_DIR)/bad.txt; then \
	  echo "check-pins-strip-bad: the check failed as it must"; \
	else \
	  echo "check-pins-strip-bad: the check exited $$status without failing the moved in_data[100]"; exit 1; \
	fi
