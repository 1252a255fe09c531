# Scan shift simulation through every chain of the routed lane and the
# routed top. The bad case swaps the last links of two lane chains and must
# make the check fail on exactly those two.

ROOT      ?= $(abspath .)
BUILD     ?= $(ROOT)/build
VARIANT   ?= base
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SCAN_DIR     ?= $(BUILD)/scan
SCAN_TIMEOUT ?= 1800

# The strip revision keeps the base's stitched netlist, so the stitching
# reports always come from the base run
SCAN_LANE_NETLIST ?= $(BUILD)/cfr_lane/$(VARIANT)/final.v
SCAN_LANE_REPORT  ?= $(BUILD)/cfr_lane/base/scan_chains.txt
SCAN_TOP_NETLIST  ?= $(BUILD)/cfr_top/$(VARIANT)/final.v
SCAN_TOP_REPORT   ?= $(BUILD)/cfr_top/base/scan_chains.txt

SCAN_SHIFT = python3 scripts/scan_shift/scan_shift.py --timeout $(SCAN_TIMEOUT)

.PHONY: check-scan-lane check-scan-lane-bad check-scan-top

check-scan-lane:
	$(SCAN_SHIFT) --level cfr_lane --netlist $(SCAN_LANE_NETLIST) --report $(SCAN_LANE_REPORT) \
	  --work $(SCAN_DIR)/lane_$(VARIANT)

check-scan-top:
	$(SCAN_SHIFT) --level cfr_top --netlist $(SCAN_TOP_NETLIST) --report $(SCAN_TOP_REPORT) \
	  --lane-netlist $(SCAN_LANE_NETLIST) --lane-report $(SCAN_LANE_REPORT) --work $(SCAN_DIR)/top_$(VARIANT)

check-scan-lane-bad:
	@mkdir -p $(SCAN_DIR)/lane_bad
	tclsh tests/cases/scan_swapped_tails.tcl $(SCAN_LANE_NETLIST) $(SCAN_LANE_REPORT) $(SCAN_DIR)/lane_bad/final.v
	@$(SCAN_SHIFT) --level cfr_lane --netlist $(SCAN_DIR)/lane_bad/final.v --report $(SCAN_LANE_REPORT) \
	  --work $(SCAN_DIR)/lane_bad/sim > $(SCAN_DIR)/lane_bad/check.txt; \
	status=$$?; \
	grep '^FAIL' $(SCAN_DIR)/lane_bad/check.txt; \
	failures=$$(grep '^FAIL' $(SCAN_DIR)/lane_bad/check.txt | cut -d ' ' -f 2-3 | tr '\n' ' '); \
	if [ $$status -eq 1 ] && [ "$$failures" = "chain 3 chain 12 " ]; then \
	  echo "check-scan-lane-bad: the check failed on chains 3 and 12 as it must"; \
	else \
	  echo "check-scan-lane-bad: the check exited $$status and failed on '$$failures', not 1 on chains 3 and 12"; exit 1; \
	fi
