# Release 1.1 sources: the released RTL, model, testbench and cases, copied
# and patched. rtl/, model/, tb/ and tests/cases stay as released 1.0.

ROOT      ?= $(abspath .)
BUILD     ?= $(ROOT)/build

ECO_SRC      := $(BUILD)/eco/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_RELEASED := $(wildcard rtl/*.sv) $(wildcard model/*.py) $(wildcard tb/*.sv) $(wildcard tests/cases/*.hex)

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

# The cases are written again by the patched model. The marker lists the
# copy's checksums, so that the resynthesis follows a change of its content.
$(ECO_SRC)/applied: $(ECO_RELEASED) $(ECO_PATCHES)
	@if $(current); then touch $@ && sha1sum $^ > $@.inputs; else \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests && \
	  cp -r rtl model tb $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	  ( cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log ) && \
	  ( cd $(ECO_SRC) && find rtl model tb tests -type f -not -name '*.pyc' | sort | xargs sha1sum ) > $@ && \
	  sha1sum $^ > $@.inputs; \
	fi

# The patched top resynthesized with the released settings: the reference of
# the ECO'd tops' equivalence check, and of the new cells' functions
ECO_SYNTH_DIR := $(BUILD)/eco/synth

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/cfr_top.v

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(ECO_SYNTH_DIR) NUM_CORES=$(THREADS) \
           DONT_USE_CELLS="$(DONT_USE_CELLS)" DESIGN_CONFIG=$(ROOT)/flow/common/cfr_top_eco_synth.mk

$(ECO_SYNTH_DIR)/cfr_top.v: $(ECO_SRC)/applied flow/common/cfr_top_synth.mk flow/common/cfr_top_eco_synth.mk \
                            flow/common/lane_black_box.tcl constraints/cfr_top_func.sdc
	@if $(current); then touch $@ && sha1sum $^ > $@.inputs; else \
	  $(ECO_ORFS) clean_synth && $(ECO_ORFS) $(ECO_SYNTH_DIR)/results/asap7/cfr_top/base/1_2_yosys.v && \
	  cp $(ECO_SYNTH_DIR)/results/asap7/cfr_top/base/1_2_yosys.v $@ && sha1sum $^ > $@.inputs; \
	fi
