# Umbrette-CFR build: ORFS synthesis, then our own OpenROAD stages

ROOT      := $(abspath .)
BUILD     := $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
VARIANT   ?= base
THREADS   := 4

export FLOW_HOME

.PHONY: all test
all: lane-place

# Landing checks, as CI runs them
test:
	scripts/ci.sh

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

$(SYNTH_DIR)/cfr_lane.v: $(RTL) flow/cfr_lane/config.mk flow/common/cell_counts.tcl constraints/cfr_lane_func.sdc
	$(ORFS) DESIGN_CONFIG=$(ROOT)/flow/cfr_lane/config.mk clean_synth
	$(ORFS) DESIGN_CONFIG=$(ROOT)/flow/cfr_lane/config.mk $(ORFS_RESULTS)/cfr_lane/base/1_2_yosys.v
	cp $(ORFS_RESULTS)/cfr_lane/base/1_2_yosys.v $@
	$(call count_cells,cfr_lane)

$(SYNTH_DIR)/cfr_top.v: $(RTL) flow/common/cfr_top_synth.mk flow/common/lane_black_box.tcl flow/common/cell_counts.tcl constraints/cfr_top_func.sdc
	$(ORFS) DESIGN_CONFIG=$(ROOT)/flow/common/cfr_top_synth.mk clean_synth
	$(ORFS) DESIGN_CONFIG=$(ROOT)/flow/common/cfr_top_synth.mk $(ORFS_RESULTS)/cfr_top/base/1_2_yosys.v
	cp $(ORFS_RESULTS)/cfr_top/base/1_2_yosys.v $@
	$(call count_cells,cfr_top)

KIT_LEFS    = $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
              $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
              $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
count_cells = tclsh flow/common/cell_counts.tcl $(SYNTH_DIR)/$(1).v $(1) $(SYNTH_DIR)/$(1)_cells.txt $(KIT_LEFS) \
              && cat $(SYNTH_DIR)/$(1)_cells.txt

# Lane stages
# Each stage reads the database of the one before it and writes its own, so a
# run restarts from the stage whose script or inputs changed.
LANE_NETLIST ?= $(SYNTH_DIR)/cfr_lane.v
LANE_DIR     ?= $(BUILD)/cfr_lane/$(VARIANT)
override LANE_NETLIST := $(abspath $(LANE_NETLIST))
override LANE_DIR := $(abspath $(LANE_DIR))
LANE_PARAMS   = flow/cfr_lane/base.tcl flow/cfr_lane/$(VARIANT).tcl flow/cfr_lane/pins.tcl
LANE_COMMON   = flow/common/setup.tcl constraints/cfr_lane_func.sdc $(LANE_PARAMS)

lane_stage = @mkdir -p $(LANE_DIR)/logs && \
             CFR_ROOT=$(ROOT) CFR_LEVEL=cfr_lane CFR_VARIANT=$(VARIANT) \
             CFR_NETLIST=$(LANE_NETLIST) CFR_DIR=$(LANE_DIR) \
             /usr/bin/time -f "$(1): %e s, %M kB peak" -a -o $(LANE_DIR)/logs/usage.txt \
             openroad -no_init -no_splash -threads $(THREADS) -exit \
             -log $(LANE_DIR)/logs/$(1).log $(2) > /dev/null \
             || { tail -n 30 $(LANE_DIR)/logs/$(1).log; exit 1; }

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
	rm -f $(LANE_DIR)/logs/usage.txt
	$(call lane_stage,floorplan,flow/cfr_lane/floorplan.tcl)

$(LANE_DIR)/tapcell.odb: $(LANE_DIR)/floorplan.odb flow/common/tapcell.tcl $(LANE_COMMON)
	$(call lane_stage,tapcell,flow/common/tapcell.tcl)

$(LANE_DIR)/pdn.odb: $(LANE_DIR)/tapcell.odb flow/cfr_lane/pdn.tcl $(LANE_COMMON)
	$(call lane_stage,pdn,flow/cfr_lane/pdn.tcl)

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

# CI: the lane through global placement, failing on an unconstrained endpoint,
# an SDC name that matches nothing, an illegal macro or an unconnected supply
ci-place: $(LANE_DIR)/global_place.odb
	$(call lane_stage,ci_checks,flow/common/ci_checks.tcl)
	@cat $(LANE_DIR)/ci_checks.txt

.PHONY: clean-lane
clean-lane:
	rm -rf $(LANE_DIR)

# Top-level stages
-include flow/cfr_top/top.mk

# Project checks that the sign-off does not make
include mk/checks.mk
