# Umbrette-CFR build: ORFS synthesis, then our own OpenROAD stages

ROOT      := $(abspath .)
BUILD     := $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
VARIANT   ?= base
THREADS   := 4

export FLOW_HOME

# A stage reruns when the content of its inputs changes, not their dates.
# Each target keeps the checksums of its prerequisites beside it, and a target
# whose inputs only got newer, as after a fresh checkout, is touched instead.
# KEEP_BUILT=1 takes every built target as current and records its inputs,
# after a change to a script that leaves the results of a level alone.
current = [ -e $@ ] && { [ -n "$(KEEP_BUILT)" ] || { [ -e $@.inputs ] && sha1sum $^ | cmp -s - $@.inputs; }; }

# run_stage NAME, SCRIPT, FOLDER, ENVIRONMENT
run_stage = @if $(current); then touch $@ && sha1sum $^ > $@.inputs; else \
              mkdir -p $(3)/logs && $(4) \
              /usr/bin/time -f "$(1): %e s, %M kB peak" -a -o $(3)/logs/usage.txt \
              openroad -no_init -no_splash -threads $(THREADS) -exit \
              -log $(3)/logs/$(1).log $(2) > /dev/null \
              && sha1sum $^ > $@.inputs \
              || { tail -n 30 $(3)/logs/$(1).log; exit 1; }; \
            fi

.PHONY: all test signoff
all: lane-place

# Landing checks, as CI runs them
test:
	scripts/ci.sh

# Every level of both revisions to GDS, the ECO'd tops included, the sign-off
# command and the project's own checks. It takes hours. The power recovery
# levels have their own target.
signoff:
	scripts/signoff.sh

.PHONY: signoff-1.2
signoff-1.2:
	scripts/signoff_1_2.sh

# Synthesis
# The platform overwrites DONT_USE_CELLS from a design config, so the list is
# passed here. DFFHQx4 is barred because it has no scan twin.
SYNTH_DIR      ?= $(BUILD)/synth
override SYNTH_DIR := $(abspath $(SYNTH_DIR))
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS            = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(SYNTH_DIR) \
                  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_RESULTS    = $(SYNTH_DIR)/results/asap7
RTL             = $(wildcard $(ROOT)/rtl/*.sv)

.PHONY: synth synth-lane synth-top
synth: synth-lane synth-top
synth-lane: $(SYNTH_DIR)/cfr_lane.v
synth-top: $(SYNTH_DIR)/cfr_top.v

synth_level = @if $(current); then touch $@ && sha1sum $^ > $@.inputs; else \
                $(ORFS) DESIGN_CONFIG=$(2) clean_synth && \
                $(ORFS) DESIGN_CONFIG=$(2) $(ORFS_RESULTS)/$(1)/base/1_2_yosys.v && \
                cp $(ORFS_RESULTS)/$(1)/base/1_2_yosys.v $@ && sha1sum $^ > $@.inputs; \
              fi

$(SYNTH_DIR)/cfr_lane.v: $(RTL) flow/cfr_lane/config.mk flow/common/cell_counts.tcl constraints/cfr_lane_func.sdc
	$(call synth_level,cfr_lane,$(ROOT)/flow/cfr_lane/config.mk)
	$(call count_cells,cfr_lane)

$(SYNTH_DIR)/cfr_top.v: $(RTL) flow/common/cfr_top_synth.mk flow/common/lane_black_box.tcl flow/common/cell_counts.tcl constraints/cfr_top_func.sdc
	$(call synth_level,cfr_top,$(ROOT)/flow/common/cfr_top_synth.mk)
	$(call count_cells,cfr_top)

KIT_LEFS    = $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
              $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
              $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
count_cells = tclsh flow/common/cell_counts.tcl $(SYNTH_DIR)/$(1).v $(1) $(SYNTH_DIR)/$(1)_cells.txt $(KIT_LEFS) \
              && cat $(SYNTH_DIR)/$(1)_cells.txt

# Release 1.2 levels (VARIANT power or strip_power) take their stages after
# the floorplan from mk/power.mk. The base top starts from the patched top's
# resynthesis.
POWER_VARIANT := $(filter power strip_power,$(VARIANT))
ifeq ($(VARIANT),power)
TOP_NETLIST ?= $(BUILD)/eco/synth/cfr_top.v
endif

# Lane stages
# Each stage reads the database of the one before it and writes its own, so a
# run restarts from the stage whose script or inputs changed.
LANE_NETLIST ?= $(SYNTH_DIR)/cfr_lane.v
LANE_DIR     ?= $(BUILD)/cfr_lane/$(VARIANT)
override LANE_NETLIST := $(abspath $(LANE_NETLIST))
override LANE_DIR := $(abspath $(LANE_DIR))
LANE_PARAMS   = flow/cfr_lane/base.tcl flow/cfr_lane/$(VARIANT).tcl flow/cfr_lane/pins.tcl
LANE_COMMON   = flow/common/setup.tcl constraints/cfr_lane_func.sdc $(LANE_PARAMS)

lane_stage = $(call run_stage,$(1),$(2),$(LANE_DIR),CFR_ROOT=$(ROOT) CFR_LEVEL=cfr_lane CFR_VARIANT=$(VARIANT) \
             CFR_NETLIST=$(LANE_NETLIST) CFR_DIR=$(LANE_DIR) $(3))

.PHONY: lane-floorplan lane-tapcell lane-pdn lane-scan lane-global-place \
        lane-repair lane-detail-place lane-place ci-place
lane-floorplan: $(LANE_DIR)/floorplan.odb
lane-tapcell: $(LANE_DIR)/tapcell.odb
lane-pdn: $(LANE_DIR)/pdn.odb
lane-scan: $(LANE_DIR)/scan.odb
lane-global-place: $(LANE_DIR)/global_place.odb
lane-repair: $(LANE_DIR)/repair.odb
lane-detail-place: $(LANE_DIR)/detail_place.odb
lane-place: $(LANE_DIR)/place_timing.rpt

$(LANE_DIR)/floorplan.odb: $(LANE_NETLIST) flow/cfr_lane/floorplan.tcl flow/common/checks.tcl $(LANE_COMMON)
	$(call lane_stage,floorplan,flow/cfr_lane/floorplan.tcl)

$(LANE_DIR)/tapcell.odb: $(LANE_DIR)/floorplan.odb flow/common/tapcell.tcl $(LANE_COMMON)
	$(call lane_stage,tapcell,flow/common/tapcell.tcl)

$(LANE_DIR)/pdn.odb: $(LANE_DIR)/tapcell.odb flow/cfr_lane/pdn.tcl $(LANE_COMMON)
	$(call lane_stage,pdn,flow/cfr_lane/pdn.tcl)

ifeq ($(POWER_VARIANT),)
$(LANE_DIR)/scan.odb: $(LANE_DIR)/pdn.odb flow/common/scan_swap.tcl $(LANE_COMMON)
	$(call lane_stage,scan,flow/common/scan_swap.tcl)

$(LANE_DIR)/global_place.odb: $(LANE_DIR)/scan.odb flow/common/global_place.tcl $(LANE_COMMON)
	$(call lane_stage,global_place,flow/common/global_place.tcl)

$(LANE_DIR)/repair.odb: $(LANE_DIR)/global_place.odb flow/common/repair.tcl $(LANE_COMMON)
	$(call lane_stage,repair,flow/common/repair.tcl)

$(LANE_DIR)/detail_place.odb: $(LANE_DIR)/repair.odb flow/common/detail_place.tcl $(LANE_COMMON)
	$(call lane_stage,detail_place,flow/common/detail_place.tcl)

$(LANE_DIR)/place_timing.rpt: $(LANE_DIR)/detail_place.odb flow/common/report_place.tcl $(LANE_COMMON)
	$(call lane_stage,report_place,flow/common/report_place.tcl)
endif

# CI: the lane through global placement, failing on an unconstrained endpoint,
# an SDC name that matches nothing, an illegal macro or an unconnected supply
ci-place: $(LANE_DIR)/global_place.odb
	$(call lane_stage,ci_checks,flow/common/ci_checks.tcl)
	@cat $(LANE_DIR)/ci_checks.txt

.PHONY: clean-lane
clean-lane:
	rm -rf $(LANE_DIR)

# Lane back end, and the views for the top
include mk/back_end.mk

LANE_VIEWS_DIR ?= $(if $(filter base,$(VARIANT)),$(BUILD)/cfr_lane/views,$(LANE_DIR)/views)
override LANE_VIEWS_DIR := $(abspath $(LANE_VIEWS_DIR))

LANE_BACK_END   = flow/cfr_lane/back_end.tcl $(LANE_COMMON)

.PHONY: lane-scan-stitch lane-cts lane-global-route lane-detail-route lane-final lane-gds \
        lane-timing lane-views lane-route lane-signoff-files lane-signoff lane-route-image
lane-scan-stitch: $(LANE_DIR)/scan_stitch.odb
lane-cts: $(LANE_DIR)/hold.odb
lane-global-route: $(LANE_DIR)/global_route_hold.odb
lane-detail-route: $(LANE_DIR)/detail_route.odb
lane-final: $(LANE_DIR)/final.odb
lane-gds: $(LANE_DIR)/final.gds
lane-timing: $(LANE_DIR)/final_timing.rpt
lane-views: $(LANE_VIEWS_DIR)/cfr_lane.lef $(LANE_VIEWS_DIR)/cfr_lane_slow.lib $(LANE_VIEWS_DIR)/cfr_lane_fast.lib \
            $(LANE_VIEWS_DIR)/cfr_lane_typical.lib
lane-route: lane-gds lane-timing lane-views

ifeq ($(POWER_VARIANT),)
$(eval $(call back_end,cfr_lane,$(LANE_DIR),lane_stage,$(LANE_BACK_END),,))
endif

# Post-route repair on extracted parasitics, kept out of the main chain: on
# the lane its detailed route reworked the whole block and did not finish
# clean (runs/eco.rst)
include mk/eco.mk
$(eval $(call eco,cfr_lane,$(LANE_DIR),lane_stage,$(LANE_BACK_END)))
.PHONY: lane-eco
lane-eco: $(LANE_DIR)/eco.odb

# Views for the top from the routed lane, one session a corner
$(LANE_VIEWS_DIR)/cfr_lane.lef: $(LANE_DIR)/final.spef flow/cfr_lane/views.tcl $(LANE_COMMON)
	$(call lane_stage,views_slow,flow/cfr_lane/views.tcl,CFR_CORNER=slow CFR_VIEWS=$(LANE_VIEWS_DIR))

$(LANE_VIEWS_DIR)/cfr_lane_slow.lib $(LANE_VIEWS_DIR)/cfr_lane_slow_clock.rpt: $(LANE_VIEWS_DIR)/cfr_lane.lef
	$(written_with)

$(LANE_VIEWS_DIR)/cfr_lane_fast.lib: $(LANE_DIR)/final.spef flow/cfr_lane/views.tcl $(LANE_COMMON)
	$(call lane_stage,views_fast,flow/cfr_lane/views.tcl,CFR_CORNER=fast CFR_VIEWS=$(LANE_VIEWS_DIR))

# The typical view serves the top's power and crossing checks
$(LANE_VIEWS_DIR)/cfr_lane_typical.lib: $(LANE_DIR)/final.spef flow/cfr_lane/views.tcl $(LANE_COMMON)
	$(call lane_stage,views_typical,flow/cfr_lane/views.tcl,CFR_CORNER=typical CFR_VIEWS=$(LANE_VIEWS_DIR))

# The sign-off configuration reads the base revision's files at fixed paths
lane-signoff-files: $(LANE_DIR)/final.odb $(LANE_DIR)/final.gds $(LANE_NETLIST)
	@test "$(VARIANT)" = base || { echo "sign-off files come from the base revision, not $(VARIANT)"; exit 1; }
	ln -sfn $(VARIANT)/final.odb $(BUILD)/cfr_lane/final.odb
	ln -sfn $(VARIANT)/final.gds $(BUILD)/cfr_lane/final.gds
	ln -sfn $(LANE_NETLIST) $(BUILD)/cfr_lane/synth.v

# Picture of the routed lane
lane-route-image: $(LANE_DIR)/cfr_lane_routed.png
$(LANE_DIR)/cfr_lane_routed.png: $(LANE_DIR)/final.def flow/common/route_image.py
	klayout -zz -r flow/common/route_image.py -rd flow_home=$(FLOW_HOME) \
	  -rd def_file=$(LANE_DIR)/final.def -rd width=900 -rd height=720 \
	  -rd lane_lef= -rd floorplan=1 -rd image_file=$@

lane-signoff: lane-signoff-files
	signoff run signoff/cfr_lane.toml --only placement,macros,grid,routing,timing --out $(BUILD)/cfr_lane/so_backend -j 4

# Top-level stages
-include flow/cfr_top/top.mk

# Project checks that the sign-off does not make
include mk/checks.mk
include mk/scan.mk
include mk/levels.mk
include mk/handoff.mk
include mk/strip.mk
include mk/eco_source.mk
include mk/eco_top.mk
include mk/eco_checks.mk
include mk/eco_bench.mk
include mk/survivors.mk
include mk/power.mk
include mk/unloaded.mk
