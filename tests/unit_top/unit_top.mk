# Top-level unit tests: APB slave and core registers
#
# make -f tests/unit_top/unit_top.mk unit_top            build and run every test
# make -f tests/unit_top/unit_top.mk unit_top_lint       lint the four top-level files
# UNIT_TOP_RTL=DIR takes the units from another folder.

UNIT_TOP_DIR   := tests/unit_top
UNIT_TOP_BUILD ?= $(or $(BUILD),build)/unit_top
UNIT_TOP_RTL   ?= rtl
UNIT_TOP_TESTS ?= registers log core_reset apb_reset clocks
UNIT_TOP_BIN   := $(UNIT_TOP_BUILD)/apb_regs_tb

UNIT_TOP_SOURCES = $(UNIT_TOP_RTL)/sre_sync2.sv $(UNIT_TOP_RTL)/sre_reset_sync.sv \
  $(UNIT_TOP_RTL)/sre_apb.sv $(UNIT_TOP_RTL)/sre_regs.sv $(UNIT_TOP_DIR)/apb_regs_tb.sv

$(UNIT_TOP_BIN): $(UNIT_TOP_SOURCES) $(UNIT_TOP_DIR)/unit_top_check.svh $(UNIT_TOP_DIR)/unit_top.mk
	@mkdir -p $(UNIT_TOP_BUILD)
	@echo "== build apb_regs_tb"
	@verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  -I$(UNIT_TOP_DIR) --top-module apb_regs_tb --Mdir $(UNIT_TOP_BUILD)/obj \
	  -o $(abspath $@) $(UNIT_TOP_SOURCES) > $(UNIT_TOP_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(UNIT_TOP_BUILD)/build.log; exit 1; }

.PHONY: unit_top unit_top_lint
unit_top: $(UNIT_TOP_BIN)
	@pass=0; fail=0; \
	for test in $(UNIT_TOP_TESTS); do \
	  $(UNIT_TOP_BIN) +test=$$test 2>&1 | tee $(UNIT_TOP_BUILD)/$$test.log; \
	  if grep -q "^TEST PASS $$test " $(UNIT_TOP_BUILD)/$$test.log; then \
	    pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

unit_top_lint:
	@for top in sre_apb sre_regs; do \
	  echo "== lint $$top"; \
	  verilator --lint-only -Wall --top-module $$top rtl/sre_sync2.sv rtl/$$top.sv || exit 1; \
	done
