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
             CFR_NETLIST=$(LANE_NETLIST) CFR_DIR=$(LANE_DIR) $(3) \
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

# Lane back end: scan chains, clock tree, routing, GDS and the views for the
# top. Stages that repair hold run one session a corner, SS then FF.
LANE_VIEWS_DIR ?= $(if $(filter base,$(VARIANT)),$(BUILD)/cfr_lane/views,$(LANE_DIR)/views)
override LANE_VIEWS_DIR := $(abspath $(LANE_VIEWS_DIR))

LANE_BACK_END   = flow/cfr_lane/back_end.tcl $(LANE_COMMON)

.PHONY: lane-scan-stitch lane-cts lane-global-route lane-detail-route lane-final lane-gds \
        lane-timing lane-views lane-route lane-signoff-files lane-signoff
lane-scan-stitch: $(LANE_DIR)/scan_stitch.odb
lane-cts: $(LANE_DIR)/hold.odb
lane-global-route: $(LANE_DIR)/global_route_hold.odb
lane-detail-route: $(LANE_DIR)/detail_route.odb
lane-final: $(LANE_DIR)/final.odb
lane-gds: $(LANE_DIR)/final.gds
lane-timing: $(LANE_DIR)/final_timing.rpt
lane-views: $(LANE_VIEWS_DIR)/cfr_lane.lef $(LANE_VIEWS_DIR)/cfr_lane_slow.lib $(LANE_VIEWS_DIR)/cfr_lane_fast.lib
lane-route: lane-gds lane-timing lane-views

$(LANE_DIR)/scan_stitch.odb: $(LANE_DIR)/detail_place.odb flow/common/scan_stitch.tcl $(LANE_COMMON)
	$(call lane_stage,scan_stitch,flow/common/scan_stitch.tcl)
	@cat $(LANE_DIR)/scan_chains.txt

$(LANE_DIR)/cts.odb: $(LANE_DIR)/scan_stitch.odb flow/common/cts.tcl flow/common/clock_report.tcl $(LANE_BACK_END)
	$(call lane_stage,cts,flow/common/cts.tcl)
	@cat $(LANE_DIR)/cts_clock.rpt

$(LANE_DIR)/hold.odb: $(LANE_DIR)/cts.odb flow/common/hold.tcl flow/common/clock_report.tcl $(LANE_BACK_END)
	$(call lane_stage,hold,flow/common/hold.tcl)
	@cat $(LANE_DIR)/hold_clock.rpt

$(LANE_DIR)/global_route.odb: $(LANE_DIR)/hold.odb flow/common/global_route.tcl $(LANE_BACK_END)
	$(call lane_stage,global_route,flow/common/global_route.tcl)

$(LANE_DIR)/global_route_hold.odb: $(LANE_DIR)/global_route.odb flow/common/global_route_hold.tcl $(LANE_BACK_END)
	$(call lane_stage,global_route_hold,flow/common/global_route_hold.tcl)

# Detailed routing takes about 50 minutes
$(LANE_DIR)/detail_route.odb: $(LANE_DIR)/global_route_hold.odb flow/common/detail_route.tcl $(LANE_COMMON)
	$(call lane_stage,detail_route,flow/common/detail_route.tcl)

$(LANE_DIR)/final.odb $(LANE_DIR)/final.def $(LANE_DIR)/final.v &: $(LANE_DIR)/detail_route.odb flow/common/finish.tcl $(LANE_BACK_END)
	$(call lane_stage,finish,flow/common/finish.tcl)
	@cat $(LANE_DIR)/final.rpt

# KLayout streams the DEF with the cells' own GDS, which stay instances. Its
# technology file names the LEFs relative to the DEF's folder, or the GDS
# would lose its vias.
KIT_GDS = $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(LANE_DIR)/final.gds: $(LANE_DIR)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(LANE_DIR)/klayout.lyt \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(KIT_LEFS) --reference-dir $(LANE_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "gds: %e s, %M kB peak" -a -o $(LANE_DIR)/logs/usage.txt \
	  klayout -zz -rd design_name=cfr_lane -rd in_def=$(LANE_DIR)/final.def -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(LANE_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LANE_DIR)/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(LANE_DIR)/logs/gds.log; exit 1; }

$(LANE_DIR)/final.spef: $(LANE_DIR)/final.odb flow/common/extract.tcl $(LANE_COMMON)
	$(call lane_stage,extract,flow/common/extract.tcl)

# Routed timing, one session for each mode and corner
LANE_TIMING = $(foreach mode,func shift,$(foreach corner,SS FF,$(LANE_DIR)/timing_$(mode)_$(corner).rpt))

$(LANE_DIR)/timing_%.rpt: $(LANE_DIR)/final.spef flow/common/final_timing.tcl flow/common/clock_report.tcl \
                          constraints/cfr_lane_func.sdc constraints/cfr_lane_shift.sdc $(LANE_COMMON)
	$(call lane_stage,timing_$*,flow/common/final_timing.tcl,CFR_MODE=$(word 1,$(subst _, ,$*)) CFR_PROCESS=$(word 2,$(subst _, ,$*)))

$(LANE_DIR)/final_timing.rpt: $(LANE_TIMING)
	{ head -n 1 $<; for report in $^; do tail -n 1 $$report; done; } > $@
	@cat $@

# Views for the top from the routed lane, one session a corner
$(LANE_VIEWS_DIR)/cfr_lane.lef $(LANE_VIEWS_DIR)/cfr_lane_slow.lib &: $(LANE_DIR)/final.spef flow/cfr_lane/views.tcl $(LANE_COMMON)
	$(call lane_stage,views_slow,flow/cfr_lane/views.tcl,CFR_CORNER=slow CFR_VIEWS=$(LANE_VIEWS_DIR))

$(LANE_VIEWS_DIR)/cfr_lane_fast.lib: $(LANE_DIR)/final.spef flow/cfr_lane/views.tcl $(LANE_COMMON)
	$(call lane_stage,views_fast,flow/cfr_lane/views.tcl,CFR_CORNER=fast CFR_VIEWS=$(LANE_VIEWS_DIR))

# The sign-off configuration reads the base revision's files at fixed paths
lane-signoff-files: $(LANE_DIR)/final.odb $(LANE_DIR)/final.gds $(LANE_NETLIST)
	@test "$(VARIANT)" = base || { echo "sign-off files come from the base revision, not $(VARIANT)"; exit 1; }
	ln -sfn $(VARIANT)/final.odb $(BUILD)/cfr_lane/final.odb
	ln -sfn $(VARIANT)/final.gds $(BUILD)/cfr_lane/final.gds
	ln -sfn $(LANE_NETLIST) $(BUILD)/cfr_lane/synth.v

lane-signoff: lane-signoff-files
	signoff run signoff/cfr_lane.toml --only placement,macros,grid,routing,timing --out $(BUILD)/cfr_lane/so_backend -j 4

# Top-level stages
-include flow/cfr_top/top.mk

# Project checks that the sign-off does not make
include mk/checks.mk
