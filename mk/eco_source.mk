# Release 1.1 sources: the released RTL, model, testbench and cases, copied
# and patched. rtl/, model/, tb/ and tests/cases stay as released 1.0.

ROOT      ?= $(abspath .)
BUILD     ?= $(ROOT)/build

ECO_SRC      := $(BUILD)/eco/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_RELEASED := $(wildcard rtl/*.sv) $(wildcard model/*.py) $(wildcard tb/*.sv) $(wildcard tests/cases/*.hex)

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

# The cases are written again by the patched model
$(ECO_SRC)/applied: $(ECO_RELEASED) $(ECO_PATCHES)
	@if $(current); then touch $@ && sha1sum $^ > $@.inputs; else \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests && \
	  cp -r rtl model tb $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	  ( cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log ) && \
	  sha1sum $^ > $@.inputs && touch $@; \
	fi
