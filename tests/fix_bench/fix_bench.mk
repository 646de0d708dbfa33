# Fix revision's bench on the base revision's RTL

BUILD ?= build
PYTHON ?= python3

FIX_BENCH_JOBS ?= 4
FIX_BENCH_DIR := $(BUILD)/fix_bench
FIX_BENCH_SRC := $(BUILD)/adrastea_sre_fix/src
FIX_BENCH_DESIGN := $(FIX_BENCH_DIR)/design.json
FIX_BENCH_CONFIG := $(FIX_BENCH_DIR)/adrastea_sre_fix_base.toml
FIX_BENCH_OUT := $(FIX_BENCH_DIR)/signoff
FIX_BENCH_RUNS := workload errors cancel full core_reset apb_reset log vectors random,seed=1 random,seed=2 scrub

# New cases of the fix revision's bench: the runs that hold each one, and the message that each run must print on
# the base revision's RTL
FIX_BENCH_CASES := failing_verify irq_wait irq_enable_first
failing_verify_RUNS := errors
failing_verify_TEXT := failing verify read: ch0 CNT_REPEAT 2, expected 1
irq_wait_RUNS := errors core_reset apb_reset
irq_wait_TEXT := IRQ_ENABLE not written since the core reset
irq_enable_first_RUNS := $(FIX_BENCH_RUNS)
irq_enable_first_TEXT := reads 0000003f in the first access after the

# Other failures that the new behaviour gives on the base revision's RTL: the reset value check of IRQ_ENABLE, and the
# regenerated vectors, which read IRQ_ENABLE after the reset and CNT_REPEAT after a failing verify read
FIX_BENCH_KNOWN := IRQ_ENABLE reset value: register 00c reads 0000003f|vectors patch op 3: register 00c reads 0000003f|vectors stuck op 46: register 128 reads 00000009, expected 00000008

.PHONY: fix-bench-base

# Run the fix revision's bench on rtl/ and judge the run logs
# The sign-off run is expected to fail, so its own verdict is not used. Every run must end in BENCH FAIL, each case
# must show its message in each of its runs, and every failure line must belong to a new case or to the list above.
fix-bench-base: fix-src
	@echo "== fix revision's bench on the base revision's RTL in $(FIX_BENCH_DIR)"
	@rm -rf $(FIX_BENCH_DIR)
	@mkdir -p $(FIX_BENCH_DIR)
	@$(PYTHON) -c 'import json, sys; \
	  design = json.load(open("$(FIX_BENCH_SRC)/design.json")); base = json.load(open("design.json")); \
	  design["files"], design["inc"] = base["files"], base["inc"]; \
	  json.dump(design, sys.stdout, indent=2); sys.stdout.write("\n")' > $(FIX_BENCH_DESIGN)
	@{ echo '# Fix revision bench on the base revision RTL'; \
	  echo 'include = "signoff/adrastea_sre_fix.limits.toml"'; \
	  echo 'design = "$(FIX_BENCH_DESIGN)"'; \
	  echo 'patience = 4'; \
	  for macro in fakeregfile_128x64 fakeregfile_64x64; do \
	    echo; echo '[[macro]]'; echo "name = \"$$macro\""; \
	    echo "model = [\"$(FIX_BENCH_SRC)/tb/models/sre_macro_hooks_pkg.sv\", \"$(FIX_BENCH_SRC)/tb/models/$$macro.sv\"]"; \
	  done; \
	  echo; echo '[[macro]]'; echo 'name = "fakeram_256x64"'; \
	  echo 'model = ["$(FIX_BENCH_SRC)/tb/models/fakeram_256x64.sv"]'; } > $(FIX_BENCH_CONFIG)
	@signoff validate $(FIX_BENCH_CONFIG)
	@signoff run $(FIX_BENCH_CONFIG) --only design,bench -j $(FIX_BENCH_JOBS) --out $(FIX_BENCH_OUT) \
	  > $(FIX_BENCH_DIR)/signoff.log 2>&1; \
	  grep -E '^(PASS|FAIL) ' $(FIX_BENCH_DIR)/signoff.log
	@verdict=$(FIX_BENCH_DIR)/verdict.txt; failed=0; : > $$verdict; \
	grep -q '^PASS  design' $(FIX_BENCH_DIR)/signoff.log \
	  || { echo "design check did not pass, see $(FIX_BENCH_DIR)/signoff.log" >> $$verdict; failed=1; }; \
	for run in $(FIX_BENCH_RUNS); do \
	  log=$(FIX_BENCH_OUT)/bench/run.test=$$run.log; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log 2>/dev/null | tail -n 1); \
	  case $$last in \
	    "BENCH FAIL"*) echo "test=$$run: $$last" >> $$verdict ;; \
	    *) echo "test=$$run: ends in '$$last', expected BENCH FAIL" >> $$verdict; failed=1 ;; \
	  esac; \
	  grep -E '^BENCH FAIL: \[cycle' $$log 2>/dev/null \
	    | grep -v -F -e "$(failing_verify_TEXT)" -e "$(irq_wait_TEXT)" -e "$(irq_enable_first_TEXT)" \
	    | grep -v -E '$(FIX_BENCH_KNOWN)' > $(FIX_BENCH_DIR)/other.txt; \
	  if [ -s $(FIX_BENCH_DIR)/other.txt ]; then \
	    echo "test=$$run: failures outside the new cases:" >> $$verdict; cat $(FIX_BENCH_DIR)/other.txt >> $$verdict; failed=1; \
	  fi; \
	done; \
	$(foreach case,$(FIX_BENCH_CASES), \
	  for run in $($(case)_RUNS); do \
	    if grep -q -F "$($(case)_TEXT)" $(FIX_BENCH_OUT)/bench/run.test=$$run.log 2>/dev/null; then \
	      echo "case $(case): test=$$run fails on '$($(case)_TEXT)'" >> $$verdict; \
	    else \
	      echo "case $(case): test=$$run does not show '$($(case)_TEXT)'" >> $$verdict; failed=1; \
	    fi; \
	  done;) \
	rm -f $(FIX_BENCH_DIR)/other.txt; \
	cat $$verdict; \
	if [ $$failed -eq 0 ]; then echo "fix-bench-base: every new case fails on the base revision's RTL, and nothing else does"; \
	else echo "fix-bench-base: FAIL"; exit 1; fi
