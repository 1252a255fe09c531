# Checks across the levels that sign-off does not make: flat timing, the
# floorplan figures of the routed levels and the split of the IR drop. Each
# has a bad case that passes only when its check fails.

ROOT      ?= $(abspath .)
BUILD     ?= $(ROOT)/build
VARIANT   ?= base
THREADS   ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LEVELS_DIR ?= $(BUILD)/levels
OPENROAD_LEVELS = openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: check-flat-timing check-flat-timing-placed check-flat-timing-bad \
        check-floorplan-figures check-floorplan-figures-bad check-ir-split check-ir-split-bad

# Flat timing in sta, one session for each mode and corner. The top's
# netlist and SPEF are its routed ones, and each lane copy gets the lane's SPEF.
FLAT_TOP_NETLIST  ?= $(BUILD)/cfr_top/$(VARIANT)/final.v
FLAT_TOP_SPEF     ?= $(BUILD)/cfr_top/$(VARIANT)/final.spef
FLAT_LANE_NETLIST ?= $(BUILD)/cfr_lane/$(VARIANT)/final.v
FLAT_LANE_SPEF    ?= $(BUILD)/cfr_lane/$(VARIANT)/final.spef
FLAT_DIR          ?= $(LEVELS_DIR)/flat_timing_$(VARIANT)
FLAT_SESSIONS      = func_SS func_FF shift_SS shift_FF

# One session: mode, corner, folder, and anything more for its environment
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_SDC=constraints/cfr_top_$(1).sdc \
               FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
               FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) $(4) \
               sta -no_splash -threads $(THREADS) -exit scripts/flat_timing/session.tcl > $(3)/flat_$(1)_$(2).log 2>&1

check-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/flat_*.txt
	@for session in $(FLAT_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  echo "flat timing: $$mode at $$corner"; \
	  $(call flat_session,$${mode},$${corner},$(FLAT_DIR)) || { tail -n 20 $(FLAT_DIR)/flat_$$session.log; exit 2; }; \
	done
	python3 scripts/flat_timing/summary.py $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/flat_$(session).txt)

# Before the top is routed: its placed netlist, without a SPEF for its own nets
FLAT_PLACED_DB ?= $(BUILD)/cfr_top/$(VARIANT)/detail_place.odb

check-flat-timing-placed:
	@mkdir -p $(LEVELS_DIR)
	FLAT_PLACED_DB=$(FLAT_PLACED_DB) FLAT_PLACED_NETLIST=$(LEVELS_DIR)/cfr_top_placed.v \
	  $(OPENROAD_LEVELS) scripts/flat_timing/placed_netlist.tcl > $(LEVELS_DIR)/placed_netlist.log 2>&1 \
	  || { tail -n 20 $(LEVELS_DIR)/placed_netlist.log; exit 2; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-timing \
	  FLAT_TOP_NETLIST=$(LEVELS_DIR)/cfr_top_placed.v FLAT_TOP_SPEF= FLAT_DIR=$(LEVELS_DIR)/flat_timing_placed

# One session with the clock of u_lane2 made late. sta and Python also exit 1
# on an error, so the miss itself must be printed.
FLAT_BAD_DIR ?= $(LEVELS_DIR)/flat_timing_bad

check-flat-timing-bad:
	@mkdir -p $(FLAT_BAD_DIR)
	@rm -f $(FLAT_BAD_DIR)/flat_*.txt
	@$(call flat_session,func,FF,$(FLAT_BAD_DIR),FLAT_EDIT=tests/cases/flat_lane_clock_late.tcl) \
	  || { tail -n 20 $(FLAT_BAD_DIR)/flat_func_FF.log; echo "check-flat-timing-bad: the session did not run"; exit 1; }
	@python3 scripts/flat_timing/summary.py $(FLAT_BAD_DIR)/flat_func_FF.txt > $(FLAT_BAD_DIR)/summary.log 2>&1; \
	status=$$?; \
	cat $(FLAT_BAD_DIR)/summary.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL func FF: .* port registers of u_lane2 " $(FLAT_BAD_DIR)/summary.log; then \
	  echo "check-flat-timing-bad: the check failed as it must"; \
	else \
	  echo "check-flat-timing-bad: the check exited $$status without failing the late clock of u_lane2"; exit 1; \
	fi

# Outline, utilization and channels of the routed levels
FIGURES_LANE_DB ?= $(BUILD)/cfr_lane/$(VARIANT)/final.odb
FIGURES_TOP_DB  ?= $(BUILD)/cfr_top/$(VARIANT)/final.odb
FIGURES_BASE_TOP_DB ?= $(BUILD)/cfr_top/$(if $(filter strip_power,$(VARIANT)),power,base)/final.odb
FIGURES_ENV      = FIGURES_VARIANT=$(if $(filter strip strip_power,$(VARIANT)),strip,base) FIGURES_LANE_DB=$(FIGURES_LANE_DB) \
                   FIGURES_TOP_DB=$(FIGURES_TOP_DB) FIGURES_BASE_TOP_DB=$(FIGURES_BASE_TOP_DB)

check-floorplan-figures:
	$(FIGURES_ENV) $(OPENROAD_LEVELS) scripts/floorplan_figures.tcl

# openroad also exits 1 on a Tcl error, so the miss itself must be printed
check-floorplan-figures-bad:
	@mkdir -p $(LEVELS_DIR)
	@$(FIGURES_ENV) FIGURES_EDIT=tests/cases/floorplan_figures_wide_channel.tcl $(OPENROAD_LEVELS) \
	  scripts/floorplan_figures.tcl > $(LEVELS_DIR)/floorplan_figures_bad.log 2>&1; \
	status=$$?; \
	cat $(LEVELS_DIR)/floorplan_figures_bad.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL cfr_top u_lane0 to u_lane1" $(LEVELS_DIR)/floorplan_figures_bad.log; then \
	  echo "check-floorplan-figures-bad: the check failed as it must"; \
	else \
	  echo "check-floorplan-figures-bad: the check exited $$status without failing the channel west of u_lane1"; exit 1; \
	fi

# Static drop of the lane and the top added per rail, from their sign-off reports
IR_LANE_REPORT ?= $(BUILD)/signoff/cfr_lane/report.json
IR_TOP_REPORT  ?= $(BUILD)/signoff/cfr_top/report.json

check-ir-split:
	python3 scripts/ir_split.py $(IR_LANE_REPORT) $(IR_TOP_REPORT)

check-ir-split-bad:
	@mkdir -p $(LEVELS_DIR)
	@python3 scripts/ir_split.py tests/cases/ir_lane_report.json tests/cases/ir_top_report.json \
	  --top-instances tests/cases/ir_top_instances.tsv > $(LEVELS_DIR)/ir_split_bad.log 2>&1; \
	status=$$?; \
	cat $(LEVELS_DIR)/ir_split_bad.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL VDD drops" $(LEVELS_DIR)/ir_split_bad.log \
	    && grep -q "^FAIL 3 cfr_lane instances" $(LEVELS_DIR)/ir_split_bad.log; then \
	  echo "check-ir-split-bad: the check failed as it must"; \
	else \
	  echo "check-ir-split-bad: the check exited $$status without failing the VDD drop over 3% and the lane without power"; exit 1; \
	fi
