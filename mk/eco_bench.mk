# Release 1.1 bench: every run of eco/design.json on the patched copy, in
# Verilator. Fails on any run that does not end with BENCH PASS.

ROOT      ?= $(abspath .)
BUILD     ?= $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow

ECO_DESIGN      := eco/design.json
ECO_BENCH_DIR   := $(BUILD)/eco_bench/bench
ECO_BENCH_MODEL := $(ECO_BENCH_DIR)/models
ECO_KIT_VERILOG  = $(FLOW_HOME)/platforms/asap7/verilog

# A plain latch and gate in place of the kit's ICG cell, which Verilator
# cannot read
export define ECO_ICG_MODEL
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
endef

# Design, bench and runs, as lines of eco/design.json
eco_design_list = $(shell python3 -c 'import json; design = json.load(open("$(ECO_DESIGN)")); print(" ".join($(1)))')

ECO_BENCH_BINARY = $(ECO_BENCH_DIR)/obj/V$(call eco_design_list,[design["bench"]["top"]])
ECO_PERIOD_NS    = $(call eco_design_list,[str(design["clocks"][0]["period_ns"])])

.PHONY: eco-bench

eco-bench: $(ECO_BENCH_BINARY)
	@rm -f $(ECO_BENCH_DIR)/runs.txt; \
	python3 -c 'import json; [print(run) for run in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]]' \
	  > $(ECO_BENCH_DIR)/plusargs.txt || exit 2; \
	test -s $(ECO_BENCH_DIR)/plusargs.txt || { echo "eco-bench: no runs in $(ECO_DESIGN)"; exit 2; }; \
	failed=0; number=0; \
	while read -r plusargs; do \
	  number=$$((number + 1)); \
	  log=$(ECO_BENCH_DIR)/run_$$number.log; \
	  timeout 120 $(ECO_BENCH_BINARY) $$plusargs +period_ns=$(ECO_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -E '^(BENCH PASS|BENCH FAIL)$$' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL$$' $$log; then \
	    echo "PASS  $$plusargs" | tee -a $(ECO_BENCH_DIR)/runs.txt; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL  $$plusargs (exit $$status, $${verdict:-no verdict}), $$log" | tee -a $(ECO_BENCH_DIR)/runs.txt; \
	    grep -E '^ERROR' $$log | head -n 5; \
	  fi; \
	  grep -E '^case .*: checked' $$log | sed 's/^/      /'; \
	done < $(ECO_BENCH_DIR)/plusargs.txt; \
	echo "eco-bench: $$((number - failed)) of $$number runs passed"; \
	test $$failed -eq 0

# Kit SRAM models with their write corrected to replace the word rather than
# OR into it
$(ECO_BENCH_BINARY): $(ECO_SRC)/applied $(ECO_DESIGN) mk/eco_bench.mk
	@mkdir -p $(ECO_BENCH_MODEL)
	@printf '%s\n' "$$ECO_ICG_MODEL" > $(ECO_BENCH_MODEL)/icg.sv
	@for macro in fakeram_256x64 fakeram7_256x32; do \
	  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
	    $(ECO_KIT_VERILOG)/$$macro.v > $(ECO_BENCH_MODEL)/$$macro.v && \
	  grep -q 'mem\[addr_in\] <= wd_in;' $(ECO_BENCH_MODEL)/$$macro.v || \
	  { echo "eco-bench: $$macro.v from the kit no longer matches the write correction"; exit 2; }; \
	done
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  -Mdir $(ECO_BENCH_DIR)/obj -j 4 --top-module $(call eco_design_list,[design["bench"]["top"]]) \
	  $(ECO_BENCH_MODEL)/icg.sv $(ECO_BENCH_MODEL)/fakeram_256x64.v $(ECO_BENCH_MODEL)/fakeram7_256x32.v \
	  $(call eco_design_list,design["files"] + design["bench"]["files"]) > $(ECO_BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(ECO_BENCH_DIR)/build.log; exit 2; }

# The bench of release 1.1 on the released RTL, which has no OUTPUT_FORMAT:
# the run must end in BENCH FAIL
ECO_BENCH_BAD_DIR    := $(BUILD)/eco_bench/bench_bad
ECO_BENCH_BAD_BINARY  = $(ECO_BENCH_BAD_DIR)/obj/V$(call eco_design_list,[design["bench"]["top"]])
ECO_BENCH_BAD_RUN    := +case=format_blocks +case_dir=$(ECO_SRC)/tests/cases

.PHONY: eco-bench-bad
eco-bench-bad: $(ECO_BENCH_BINARY)
	@mkdir -p $(ECO_BENCH_BAD_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(ECO_BENCH_BAD_DIR)/obj -j 4 --top-module $(call eco_design_list,[design["bench"]["top"]]) \
	  $(ECO_BENCH_MODEL)/icg.sv $(ECO_BENCH_MODEL)/fakeram_256x64.v $(ECO_BENCH_MODEL)/fakeram7_256x32.v \
	  rtl/cfr_pkg.sv $(filter-out rtl/cfr_pkg.sv,$(wildcard rtl/*.sv)) $(ECO_SRC)/tb/cfr_top_tb.sv \
	  > $(ECO_BENCH_BAD_DIR)/build.log 2>&1 || { tail -n 30 $(ECO_BENCH_BAD_DIR)/build.log; exit 2; }
	@timeout 120 $(ECO_BENCH_BAD_BINARY) $(ECO_BENCH_BAD_RUN) +period_ns=$(ECO_PERIOD_NS) \
	  > $(ECO_BENCH_BAD_DIR)/run.log 2>&1; \
	status=$$?; \
	grep -E '^ERROR' $(ECO_BENCH_BAD_DIR)/run.log | head -n 3; \
	if [ $$status -eq 0 ] && grep -q '^BENCH FAIL$$' $(ECO_BENCH_BAD_DIR)/run.log && \
	   grep -q 'expected offset binary' $(ECO_BENCH_BAD_DIR)/run.log; then \
	  echo "eco-bench-bad: the bench failed on the released RTL as it must"; \
	else \
	  echo "eco-bench-bad: the bench exited $$status without failing on offset binary codes of the released RTL"; \
	  exit 1; \
	fi

# The bench of release 1.1 with the block writer as it was before a discarded
# block counted its words: the discard_start run must end in BENCH FAIL
DISCARD_START_BAD_DIR    := $(BUILD)/eco_bench/discard_start_bad
DISCARD_START_BAD_BINARY  = $(DISCARD_START_BAD_DIR)/obj/V$(call eco_design_list,[design["bench"]["top"]])
DISCARD_START_BAD_PATCH  := tests/cases/discard_start_writer_before.patch
DISCARD_START_BAD_RUN    := +case=discard_start +case_dir=$(ECO_SRC)/tests/cases

.PHONY: check-discard-start-bad
check-discard-start-bad: $(ECO_BENCH_BINARY)
	@rm -rf $(DISCARD_START_BAD_DIR) && mkdir -p $(DISCARD_START_BAD_DIR)/rtl && \
	cp rtl/cfr_block_writer.sv $(DISCARD_START_BAD_DIR)/rtl/ && \
	patch -s -p1 -d $(DISCARD_START_BAD_DIR) < $(DISCARD_START_BAD_PATCH) || \
	{ echo "check-discard-start-bad: $(DISCARD_START_BAD_PATCH) does not apply to rtl/cfr_block_writer.sv"; exit 2; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  -Mdir $(DISCARD_START_BAD_DIR)/obj -j 4 --top-module $(call eco_design_list,[design["bench"]["top"]]) \
	  $(ECO_BENCH_MODEL)/icg.sv $(ECO_BENCH_MODEL)/fakeram_256x64.v $(ECO_BENCH_MODEL)/fakeram7_256x32.v \
	  $(patsubst rtl/cfr_block_writer.sv,$(DISCARD_START_BAD_DIR)/rtl/cfr_block_writer.sv,$(call eco_design_list,design["files"] + design["bench"]["files"])) \
	  > $(DISCARD_START_BAD_DIR)/build.log 2>&1 || { tail -n 30 $(DISCARD_START_BAD_DIR)/build.log; exit 2; }
	@timeout 120 $(DISCARD_START_BAD_BINARY) $(DISCARD_START_BAD_RUN) +period_ns=$(ECO_PERIOD_NS) \
	  > $(DISCARD_START_BAD_DIR)/run.log 2>&1; \
	status=$$?; \
	grep -E '^ERROR' $(DISCARD_START_BAD_DIR)/run.log | head -n 3; \
	if [ $$status -eq 0 ] && grep -q '^BENCH FAIL$$' $(DISCARD_START_BAD_DIR)/run.log; then \
	  echo "check-discard-start-bad: the discard_start run failed on the block writer before the fix, as it must"; \
	else \
	  echo "check-discard-start-bad: the discard_start run exited $$status without BENCH FAIL on the block writer before the fix"; \
	  exit 1; \
	fi
