# Return side unit tests
#   make -f tests/unit_return/unit_return.mk [BUILD=build] [RETURN_TESTS="choice forward"]
#   make -f tests/unit_return/unit_return.mk unit_return_lint
#   make -f tests/unit_return/unit_return.mk unit_return_synth

BUILD        ?= build
RETURN_DIR   ?= tests/unit_return
RETURN_BUILD ?= $(BUILD)/unit_return
RETURN_RTL   ?= rtl
RETURN_TESTS ?= choice decisions forward random latency hazard queue corrupt clear logfifo logread stale early settle current
RETURN_SEED  ?= 1
RETURN_JOBS  ?= 2
VERILATOR    ?= verilator
YOSYS        ?= yosys

# Kit model of the clock gate cell, read in place
KIT_SEQ_MODEL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RETURN_RTL_FILES := $(RETURN_RTL)/sre_pkg.sv $(RETURN_RTL)/sre_readcheck.sv $(RETURN_RTL)/sre_shadow.sv \
  $(RETURN_RTL)/sre_errlog.sv $(RETURN_RTL)/sre_clock_gate.sv $(RETURN_RTL)/sre_sram_1r1w_128x64.sv \
  $(RETURN_RTL)/sre_sram_sp_256x64.sv
RETURN_MODELS := tb/models/sre_macro_hooks_pkg.sv tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x64.sv \
  $(KIT_SEQ_MODEL)
RETURN_BIN := $(RETURN_BUILD)/obj/Vreturn_tb

.PHONY: unit_return unit_return_lint unit_return_synth

# Build once, run every test, count the verdicts
unit_return: $(RETURN_BIN)
	@passed=0; failed=0; \
	for test in $(RETURN_TESTS); do \
	  echo "unit_return: $$test"; \
	  $(RETURN_BIN) +test=$$test +verilator+seed+$(RETURN_SEED) > $(RETURN_BUILD)/$$test.log 2>&1; \
	  grep -E '^  ' $(RETURN_BUILD)/$$test.log | head -40; \
	  if grep -q '^TEST PASS' $(RETURN_BUILD)/$$test.log && ! grep -q '^TEST FAIL' $(RETURN_BUILD)/$$test.log; then \
	    passed=$$((passed + 1)); grep '^TEST PASS' $(RETURN_BUILD)/$$test.log; \
	  else \
	    failed=$$((failed + 1)); grep '^TEST FAIL' $(RETURN_BUILD)/$$test.log || echo "TEST FAIL $$test (no verdict)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(RETURN_BIN): $(RETURN_RTL_FILES) $(RETURN_DIR)/return_tb.sv $(RETURN_DIR)/lint.vlt
	@mkdir -p $(RETURN_BUILD)
	@echo "unit_return: build in $(RETURN_BUILD)"
	@$(VERILATOR) --binary --timing -j $(RETURN_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN --x-initial unique --top-module return_tb --Mdir $(RETURN_BUILD)/obj -o Vreturn_tb \
	  $(RETURN_DIR)/lint.vlt $(RETURN_RTL_FILES) $(RETURN_MODELS) $(RETURN_DIR)/return_tb.sv \
	  > $(RETURN_BUILD)/build.log 2>&1 || { tail -n 40 $(RETURN_BUILD)/build.log; exit 1; }

# Lint each unit on its own
unit_return_lint:
	@for top in sre_readcheck sre_shadow sre_errlog; do \
	  echo "unit_return: verilator lint of $$top"; \
	  $(VERILATOR) --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module $$top \
	    $(RETURN_DIR)/lint.vlt $(RETURN_RTL_FILES) $(RETURN_MODELS) || exit 1; \
	done
	@echo "unit_return: lint clean"

# Map each unit to the kit's cells and print the cell counts
unit_return_synth:
	@mkdir -p $(RETURN_BUILD)/synth
	@for top in sre_readcheck sre_shadow sre_errlog; do \
	  echo "unit_return: yosys synthesis of $$top"; \
	  RETURN_TOP=$$top RETURN_RTL=$(RETURN_RTL) RETURN_OUT=$(RETURN_BUILD)/synth \
	    $(YOSYS) -q -l $(RETURN_BUILD)/synth/$$top.log -c $(RETURN_DIR)/synth_return.tcl > /dev/null || exit 1; \
	  grep -E 'cells$$|Chip area' $(RETURN_BUILD)/synth/$$top.stat | head -3; \
	done
