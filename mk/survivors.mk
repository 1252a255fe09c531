# Equivalence of the five surviving mutants of release 1.0 against the RTL at
# the lane ports, each with the defines its miter needs. Not run in CI: the
# five proofs take several minutes each.

ROOT  ?= $(abspath .)
BUILD ?= $(ROOT)/build

SURVIVORS_DIR ?= $(BUILD)/survivors/check
SURVIVORS      = first_reset load_tap peak_last clip_count bank_write
PROVE          = python3 scripts/survivors/prove.py --miter scripts/survivors/lane_miter.sv

# Invariants and cuts that each miter needs (scripts/survivors/lane_miter.sv)
survivor_options_first_reset = --define SAME_NEXT_INDEX
survivor_options_load_tap    = --define SAME_DATA_BUT_FIRST_WORDS --define TAP_ON_LOAD \
                               --cut 'iteration[0].u_iteration.u_pulse.product'
survivor_options_peak_last   = --define SAME_DATA_BUT_FIRST_WORDS --define LAST_WINDOW
survivor_options_clip_count  = --define CLIP_COUNT_WITH_VALID --define SAME_CLIP_COUNT_IN_BLOCK
survivor_options_bank_write  = --define BANK_B_LOW_MODEL --inside 'w:u_writer.dropping' --cut u_multiplier.out_data \
                               --cut 'iteration[0].u_iteration.u_detector.peak_excess' \
                               --inside 'w:iteration*u_detector.magnitude' --inside 'w:iteration*u_detector.word_best' \
                               --inside 'w:iteration*u_pulse.lower_live' --inside 'w:iteration*u_pulse.upper_live'

.PHONY: check-survivors check-survivors-bad check-survivors-symmetry $(addprefix check-survivor-,$(SURVIVORS))

check-survivors: $(addprefix check-survivor-,$(SURVIVORS)) check-survivors-symmetry

$(addprefix check-survivor-,$(SURVIVORS)): check-survivor-%:
	$(PROVE) --patch tests/cases/survivor_$*.patch --out $(SURVIVORS_DIR)/$* $(survivor_options_$*)

# The top stores lane 3's clip count with lane 0's clip_valid, so the clip
# count proof needs every lane's clip_valid to be the same
check-survivors-symmetry:
	python3 scripts/survivors/prove.py --identical --miter scripts/survivors/lane_symmetry.sv \
	  --out $(SURVIVORS_DIR)/symmetry

# A mutant that the ports show must not pass
check-survivors-bad:
	@$(PROVE) --patch tests/cases/survivor_bad_overrun.patch --out $(SURVIVORS_DIR)/bad_overrun; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "check-survivors-bad: the check failed as it must"; \
	else \
	  echo "check-survivors-bad: the check exited $$status on an overrun at every accepted block, not 1"; exit 1; \
	fi

# Release 1.1's mutant of the lane's out_valid without reset: with the format
# flops of the output staging it shows as one late idle code in the old
# format, but only when the core reset synchronizer resolves late, where the
# plain bench's reset timing has no margin left. The whole bench runs on the
# patched RTL with late resolution, and its format_resets run must fail on the
# mutant. The bad case resolves on time, where the mutant passes.
LATE_RESET = scripts/survivors/late_reset.sh

.PHONY: check-survivor-late-reset check-survivor-late-reset-bad
check-survivor-late-reset: $(ECO_BENCH_BINARY)
	$(LATE_RESET) $(SURVIVORS_DIR)/late_reset $(ECO_BENCH_MODEL) $(ECO_PERIOD_NS)

check-survivor-late-reset-bad: $(ECO_BENCH_BINARY)
	@$(LATE_RESET) $(SURVIVORS_DIR)/late_reset_on_time $(ECO_BENCH_MODEL) $(ECO_PERIOD_NS) --on-time; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "check-survivor-late-reset-bad: the check failed as it must"; \
	else \
	  echo "check-survivor-late-reset-bad: the check exited $$status with the synchronizer on time, not 1"; exit 1; \
	fi
