# Buffers and inverters that drive nothing in the routed levels
# The targets read the databases as they stand and never build them, so a
# missing database fails the check instead of starting a run of the flow.
UNLOADED_CELLS       = openroad -no_init -no_splash -threads $(THREADS) -exit scripts/unloaded_cells.tcl
UNLOADED_LANE_DB    ?= $(LANE_DIR)/final.odb
UNLOADED_TOP_DB     ?= $(TOP_DIR)/final.odb
UNLOADED_LANE_STEM  ?= $(dir $(UNLOADED_LANE_DB))unloaded
UNLOADED_TOP_STEM   ?= $(dir $(UNLOADED_TOP_DB))unloaded

# unloaded_cells DATABASE, OUTPUT STEM, TITLE, EDIT
unloaded_cells = { test -e $(1) || { echo "$(1) is missing, build it first (this check builds nothing)"; exit 2; }; } && \
  rm -f $(2).txt && \
  UNLOADED_DB=$(1) UNLOADED_OUT=$(2).txt UNLOADED_TITLE="$(3)" UNLOADED_EDIT=$(4) $(UNLOADED_CELLS) > $(2).log 2>&1

# show_unloaded OUTPUT STEM
show_unloaded = if [ -e $(1).txt ]; then cat $(1).txt; else tail -n 20 $(1).log; fi

.PHONY: check-unloaded-lane check-unloaded-top check-unloaded-bad
check-unloaded-lane:
	@$(call unloaded_cells,$(UNLOADED_LANE_DB),$(UNLOADED_LANE_STEM),cfr_lane $(VARIANT) routed,); \
	status=$$?; $(call show_unloaded,$(UNLOADED_LANE_STEM)); exit $$status

check-unloaded-top:
	@$(call unloaded_cells,$(UNLOADED_TOP_DB),$(UNLOADED_TOP_STEM),cfr_top $(VARIANT) routed,); \
	status=$$?; $(call show_unloaded,$(UNLOADED_TOP_STEM)); exit $$status

# The lane with an added BUFx2 and INVx2 that drive nothing must fail, and the
# report must name both. The lane may fail on cells of its own as well, so
# the exit status alone proves nothing.
check-unloaded-bad:
	@$(call unloaded_cells,$(UNLOADED_LANE_DB),$(UNLOADED_LANE_STEM)_bad,cfr_lane $(VARIANT) with two added cells,tests/cases/unloaded_buffer.tcl); \
	status=$$?; report=$(UNLOADED_LANE_STEM)_bad.txt; \
	if [ $$status -eq 0 ]; then \
	  cat $$report; echo "check-unloaded-bad: the check passed a buffer and an inverter that drive nothing"; exit 1; \
	elif [ $$status -eq 1 ] && grep -q '^FAIL' $$report && \
	     grep -q '^  unloaded_buffer  BUFx2_ASAP7_75t_R  Y  unloaded_buffer_out$$' $$report && \
	     grep -q '^  unloaded_inverter  INVx2_ASAP7_75t_R  Y  unloaded_inverter_out$$' $$report; then \
	  grep '^  unloaded_\|^driving nothing\|^FAIL' $$report; echo "check-unloaded-bad: the check failed as it must"; \
	else \
	  $(call show_unloaded,$(UNLOADED_LANE_STEM)_bad); \
	  echo "check-unloaded-bad: the check exited $$status without naming both added cells"; exit 1; \
	fi
