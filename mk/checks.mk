# Project checks that sign-off does not make: the four-state reset simulation
# and the SLVT share. Each has a bad case that passes only when the check fails.

ROOT      ?= $(abspath .)
BUILD     ?= $(ROOT)/build
VARIANT   ?= base
THREADS   ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECKS_DIR ?= $(BUILD)/checks

.PHONY: check-four-state check-four-state-bad check-slvt check-slvt-bad

# Four-state reset simulation in Icarus
check-four-state:
	scripts/four_state/run.sh $(CHECKS_DIR)/four_state

check-four-state-bad:
	@scripts/four_state/run.sh $(CHECKS_DIR)/four_state_bad tests/cases/four_state_lost_reset.patch; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "check-four-state-bad: the check failed as it must"; \
	else \
	  echo "check-four-state-bad: the check exited $$status on a valid bit without reset, not 1"; exit 1; \
	fi

# SLVT share of the lane, the top and the whole block. The check reads the
# databases as they stand and builds none of them.
SLVT_STAGE   ?= detail_place
SLVT_LANE_DB ?= $(BUILD)/cfr_lane/$(VARIANT)/$(SLVT_STAGE).odb
SLVT_TOP_DB  ?= $(BUILD)/cfr_top/$(VARIANT)/$(SLVT_STAGE).odb
OPENROAD_RUN  = openroad -no_init -no_splash -threads $(THREADS) -exit

check-slvt:
	SLVT_LANE_DB=$(SLVT_LANE_DB) SLVT_TOP_DB=$(SLVT_TOP_DB) $(OPENROAD_RUN) scripts/slvt_share.tcl

check-slvt-bad:
	@mkdir -p $(CHECKS_DIR)/slvt_bad
	SLVT_BAD_IN=$(SLVT_LANE_DB) SLVT_BAD_OUT=$(CHECKS_DIR)/slvt_bad/cfr_lane.odb \
	  $(OPENROAD_RUN) tests/cases/slvt_lane_all_slvt.tcl
	@SLVT_LANE_DB=$(CHECKS_DIR)/slvt_bad/cfr_lane.odb SLVT_TOP_DB=$(SLVT_TOP_DB) $(OPENROAD_RUN) scripts/slvt_share.tcl; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "check-slvt-bad: the check failed as it must"; \
	else \
	  echo "check-slvt-bad: the check exited $$status on a lane of SLVT cells alone, not 1"; exit 1; \
	fi

# Clock arrival at the port registers of both routed levels, from the final
# timing stage's reports. The bad case has a port register 60 ps late.
CLOCK_REPORTS ?= $(foreach level,cfr_lane cfr_top,$(wildcard $(BUILD)/$(level)/$(VARIANT)/timing_*_clock.rpt))

.PHONY: check-clock-tree check-clock-tree-bad
check-clock-tree:
	@test $(words $(CLOCK_REPORTS)) -eq 8 || { echo "check-clock-tree: $(words $(CLOCK_REPORTS)) of the 8 clock reports of both levels"; exit 2; }
	python3 scripts/clock_tree_check.py $(CLOCK_REPORTS)

check-clock-tree-bad:
	@python3 scripts/clock_tree_check.py tests/cases/clock_tree_late_port/cfr_lane/timing_func_SS_clock.rpt; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "check-clock-tree-bad: the check failed as it must"; \
	else \
	  echo "check-clock-tree-bad: the check exited $$status on a port register 60 ps late, not 1"; exit 1; \
	fi

# Flops of the synthesized lane whose outputs reach no port or macro
DEAD_FLOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

.PHONY: check-dead-flops check-dead-flops-bad
check-dead-flops: $(BUILD)/synth/cfr_lane.v
	python3 scripts/dead_flops.py $< cfr_lane $(DEAD_FLOP_LEFS)

check-dead-flops-bad:
	@python3 scripts/dead_flops.py tests/cases/dead_flop.v dead_flop_case $(DEAD_FLOP_LEFS); \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "check-dead-flops-bad: the check failed as it must"; \
	else \
	  echo "check-dead-flops-bad: the check exited $$status on a flop without load, not 1"; exit 1; \
	fi

# Drop map and the drop by layer at the worst lane, from the top's sign-off
# power. The heat map needs the GUI, on Qt's offscreen platform.
IR_TRACE_DB  ?= $(BUILD)/cfr_top/$(VARIANT)/final.odb
IR_TRACE_DIR ?= $(CHECKS_DIR)/ir_trace
.PHONY: ir-trace
ir-trace:
	QT_QPA_PLATFORM=offscreen IR_DB=$(IR_TRACE_DB) IR_SOURCES=$(BUILD)/cfr_top/$(VARIANT)/power_sources.toml \
	  IR_POWER=$(BUILD)/signoff/cfr_top/power/instances.tsv IR_OUT=$(IR_TRACE_DIR) \
	  openroad -gui -no_init -no_splash -threads $(THREADS) scripts/ir_trace.tcl
	python3 scripts/ir_map.py $(IR_TRACE_DIR) --png $(IR_TRACE_DIR)/drop_map.png
