# Release 1.1: the project's own checks on the ECO'd top of one revision
# (ECO_VARIANT=base or strip), through the released check targets with their
# files pointed at the ECO's folder

ROOT      ?= $(abspath .)
BUILD     ?= $(ROOT)/build
THREADS   ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

ECO_VARIANT        ?= base
ECO_CHECK_TOP_DIR  ?= $(BUILD)/cfr_top/$(ECO_VARIANT)/eco
ECO_CHECK_LANE_DIR ?= $(BUILD)/cfr_lane/$(ECO_VARIANT)
ECO_CHECK_DIR      ?= $(BUILD)/eco_checks/$(ECO_VARIANT)
override ECO_CHECK_TOP_DIR := $(abspath $(ECO_CHECK_TOP_DIR))
override ECO_CHECK_LANE_DIR := $(abspath $(ECO_CHECK_LANE_DIR))
override ECO_CHECK_DIR := $(abspath $(ECO_CHECK_DIR))

# The released check in a make call of the revision. The ECO'd database is
# taken as it stands (-o), so that a check never starts a build of the top.
ECO_CHECK_MAKE = $(if $(filter strip,$(ECO_VARIANT)),$(STRIP_MAKE),\
                   $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) VARIANT=base) \
                 -o $(ECO_CHECK_TOP_DIR)/final.odb

.PHONY: eco-variant eco-check-scan-top eco-check-scan-chains-bad eco-check-flat-timing eco-check-clock-tree \
        eco-check-floorplan-top eco-check-floorplan-figures eco-check-slvt eco-check-ir-split \
        eco-check-four-state eco-check-four-state-bad eco-check-netlist-frozen-top eco-check-netlist-frozen-bad

eco-variant:
	@case "$(ECO_VARIANT)" in base|strip) ;; *) echo "ECO_VARIANT is $(ECO_VARIANT), not base or strip"; exit 2;; esac

# A bad case passes only when its check exits 1 with the miss it was made for
# expect_miss TARGET, REPORT, CONDITION, MISS
expect_miss = status=$$?; \
  grep '^FAIL' $(2); \
  if [ $$status -eq 1 ] && $(3); then \
    echo "$(1): the check failed as it must"; \
  else \
    echo "$(1): the check exited $$status without failing $(4)"; exit 1; \
  fi

# Scan shift
# The ECO puts its five new flops into the top's own chains, so their
# lengths differ from the released stitching report. The report that the
# shift check reads is written from the released one and the ECO's fixed
# positions, once the ECO'd chains have been found in exactly that order.
# A released top is checked with ECO_CHECK_POSITIONS empty.
ECO_CHECK_RELEASED_DIR ?= $(BUILD)/cfr_top/$(ECO_VARIANT)
ECO_CHECK_SCAN_REPORT  ?= $(BUILD)/cfr_top/base/scan_chains.txt
ECO_CHECK_POSITIONS    ?= tests/cases/eco_scan_positions.txt
ECO_CHECK_SCAN_DIR      = $(ECO_CHECK_DIR)/scan
ECO_SCAN_CHAINS         = python3 scripts/eco_scan_chains.py --released $(ECO_CHECK_SCAN_DIR)/released.txt \
                          --report $(ECO_CHECK_SCAN_REPORT) $(if $(ECO_CHECK_POSITIONS),--positions $(ECO_CHECK_POSITIONS))

$(ECO_CHECK_SCAN_DIR)/released.txt: eco-variant
	@mkdir -p $(@D)
	@$(call netlist_dump,$(ECO_CHECK_RELEASED_DIR)/final.odb,cfr_top,$@,)

eco-check-scan-top: $(ECO_CHECK_SCAN_DIR)/released.txt
	@$(call netlist_dump,$(ECO_CHECK_TOP_DIR)/final.odb,cfr_top,$(ECO_CHECK_SCAN_DIR)/eco.txt,)
	$(ECO_SCAN_CHAINS) --eco $(ECO_CHECK_SCAN_DIR)/eco.txt --out $(ECO_CHECK_SCAN_DIR)/scan_chains.txt
	$(ECO_CHECK_MAKE) check-scan-top SCAN_TOP_NETLIST=$(ECO_CHECK_TOP_DIR)/final.v \
	  SCAN_TOP_REPORT=$(ECO_CHECK_SCAN_DIR)/scan_chains.txt SCAN_DIR=$(ECO_CHECK_SCAN_DIR)

# The ECO'd top with a new format flop on another chain
eco-check-scan-chains-bad: $(ECO_CHECK_SCAN_DIR)/released.txt
	@$(call netlist_dump,$(ECO_CHECK_TOP_DIR)/final.odb,cfr_top,$(ECO_CHECK_SCAN_DIR)/eco_bad.txt,,tests/cases/eco_netlist_changed.tcl)
	@$(ECO_SCAN_CHAINS) --eco $(ECO_CHECK_SCAN_DIR)/eco_bad.txt --out $(ECO_CHECK_SCAN_DIR)/scan_chains_bad.txt \
	  > $(ECO_CHECK_SCAN_DIR)/check_bad.txt; \
	$(call expect_miss,eco-check-scan-chains-bad,$(ECO_CHECK_SCAN_DIR)/check_bad.txt,\
	  [ $$(grep -c '^FAIL chain ' $(ECO_CHECK_SCAN_DIR)/check_bad.txt) -eq 2 ],the two chains that traded a flop)

# Flat timing, clock tree, floorplan, figures and SLVT share, with the
# released lanes of the revision
eco-check-flat-timing: eco-variant
	$(ECO_CHECK_MAKE) check-flat-timing FLAT_TOP_NETLIST=$(ECO_CHECK_TOP_DIR)/final.v \
	  FLAT_TOP_SPEF=$(ECO_CHECK_TOP_DIR)/final.spef FLAT_DIR=$(ECO_CHECK_DIR)/flat_timing

eco-check-clock-tree: eco-variant
	$(ECO_CHECK_MAKE) check-clock-tree \
	  CLOCK_REPORTS="$(wildcard $(ECO_CHECK_LANE_DIR)/timing_*_clock.rpt $(ECO_CHECK_TOP_DIR)/timing_*_clock.rpt)"

eco-check-floorplan-top: eco-variant
	$(ECO_CHECK_MAKE) check-floorplan-top CHECK_STAGE=routed TOP_CHECK_DB=$(ECO_CHECK_TOP_DIR)/final.odb

eco-check-floorplan-figures: eco-variant
	$(ECO_CHECK_MAKE) check-floorplan-figures FIGURES_TOP_DB=$(ECO_CHECK_TOP_DIR)/final.odb

eco-check-slvt: eco-variant
	$(ECO_CHECK_MAKE) check-slvt SLVT_STAGE=final SLVT_TOP_DB=$(ECO_CHECK_TOP_DIR)/final.odb

# IR split from the sign-off reports of the ECO's configuration and the
# released lane's
ECO_CHECK_IR_LANE ?= $(BUILD)/signoff/$(if $(filter strip,$(ECO_VARIANT)),cfr_lane_strip,cfr_lane)/report.json
ECO_CHECK_IR_TOP  ?= $(BUILD)/signoff/$(if $(filter strip,$(ECO_VARIANT)),cfr_top_strip_eco,cfr_top_eco)/report.json

eco-check-ir-split: eco-variant
	$(ECO_CHECK_MAKE) check-ir-split IR_LANE_REPORT=$(ECO_CHECK_IR_LANE) IR_TOP_REPORT=$(ECO_CHECK_IR_TOP)

# Four-state reset simulation of the release 1.1 RTL, the same for both
# revisions. The bad case takes the reset off the OUTPUT_FORMAT register.
ECO_FOUR_STATE = FOUR_STATE_RTL=$(ECO_SRC)/rtl scripts/four_state/run.sh

eco-check-four-state: eco-source
	$(ECO_FOUR_STATE) $(BUILD)/eco_checks/four_state

eco-check-four-state-bad: eco-source
	@$(ECO_FOUR_STATE) $(BUILD)/eco_checks/four_state_bad tests/cases/eco_four_state_format_reset.patch \
	  > $(BUILD)/eco_checks/four_state_bad.txt; \
	$(call expect_miss,eco-check-four-state-bad,$(BUILD)/eco_checks/four_state_bad.txt,\
	  grep -q '^FAIL out_data: unknown' $(BUILD)/eco_checks/four_state_bad.txt,out_data unknown after reset)

# The strip's ECO'd top against the base's: logic cells by name and function,
# their inputs through repeaters, ports and every scan chain in order
ECO_CHECK_BASE_TOP_DIR  ?= $(BUILD)/cfr_top/base/eco
ECO_CHECK_STRIP_TOP_DIR ?= $(BUILD)/cfr_top/strip/eco
ECO_CHECK_FROZEN_DIR    ?= $(BUILD)/eco_checks/netlist_frozen

$(ECO_CHECK_FROZEN_DIR)/netlist_base.txt: eco-variant
	@mkdir -p $(@D)
	@$(call netlist_dump,$(ECO_CHECK_BASE_TOP_DIR)/final.odb,cfr_top,$@,)

eco-check-netlist-frozen-top: $(ECO_CHECK_FROZEN_DIR)/netlist_base.txt
	@$(call frozen_check,$(ECO_CHECK_STRIP_TOP_DIR)/final.odb,cfr_top,$<,$(ECO_CHECK_FROZEN_DIR))

# The base's ECO'd top with a new format flop on another chain and a new
# XNOR made an XOR
eco-check-netlist-frozen-bad: $(ECO_CHECK_FROZEN_DIR)/netlist_base.txt
	@$(call netlist_dump,$(ECO_CHECK_BASE_TOP_DIR)/final.odb,cfr_top,$(ECO_CHECK_FROZEN_DIR)/bad.txt,,tests/cases/eco_netlist_changed.tcl)
	@python3 scripts/netlist_frozen/compare.py $< $(ECO_CHECK_FROZEN_DIR)/bad.txt > $(ECO_CHECK_FROZEN_DIR)/check_bad.txt; \
	$(call expect_miss,eco-check-netlist-frozen-bad,$(ECO_CHECK_FROZEN_DIR)/check_bad.txt,\
	  grep -q '^FAIL cells of another function: 1 ' $(ECO_CHECK_FROZEN_DIR)/check_bad.txt \
	  && [ $$(grep -c '^FAIL chain ' $(ECO_CHECK_FROZEN_DIR)/check_bad.txt) -eq 2 ],the changed gate and two chains)
