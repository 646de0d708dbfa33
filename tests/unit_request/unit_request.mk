# Request side unit tests
#   make -f tests/unit_request/unit_request.mk [DEPTHS="4 8 16"] [TESTS=...]

UNIT_REQUEST_BUILD ?= $(or $(BUILD),build)/unit_request
VERILATOR ?= verilator
DEPTHS ?= 8
TESTS ?= skid throughput backpressure priority cancel_states cancel_sweep window queue check_drop scrub reset takes
WINDOW_DEPTHS ?= 4 16

UNIT_REQUEST_RTL ?= rtl/sre_pkg.sv rtl/sre_clock_gate.sv rtl/sre_sram_1r1w_64x64.sv \
  rtl/sre_request.sv rtl/sre_hazard.sv rtl/sre_repair_queue.sv rtl/sre_scrub.sv
UNIT_REQUEST_MODELS ?= tb/models/sre_macro_hooks_pkg.sv tb/models/fakeregfile_64x64.sv \
  tests/unit_request/icg_model.sv
UNIT_REQUEST_TB := tests/unit_request/tb_request.sv tests/unit_request/tests_request.svh

.PHONY: unit_request
unit_request: $(foreach depth,$(sort $(DEPTHS) $(WINDOW_DEPTHS)),$(UNIT_REQUEST_BUILD)/depth$(depth)/Vtb_request)
	@passed=0; failed=0; \
	for depth in $(DEPTHS); do \
	  for test in $(TESTS); do \
	    $(MAKE) --no-print-directory -f tests/unit_request/unit_request.mk unit_request_run DEPTH=$$depth TEST=$$test \
	      && passed=$$((passed + 1)) || failed=$$((failed + 1)); \
	  done; \
	done; \
	for depth in $(filter-out $(DEPTHS),$(WINDOW_DEPTHS)); do \
	  for test in window cancel_sweep priority; do \
	    $(MAKE) --no-print-directory -f tests/unit_request/unit_request.mk unit_request_run DEPTH=$$depth TEST=$$test \
	      && passed=$$((passed + 1)) || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Build one bench per hazard depth
$(UNIT_REQUEST_BUILD)/depth%/Vtb_request: $(UNIT_REQUEST_RTL) $(UNIT_REQUEST_MODELS) $(UNIT_REQUEST_TB)
	@echo "== build HAZARD_DEPTH=$*"
	@mkdir -p $(@D)
	@$(VERILATOR) --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  -Itests/unit_request -GHAZARD_DEPTH=$* --top-module tb_request --Mdir $(@D) -o Vtb_request \
	  $(UNIT_REQUEST_MODELS) $(UNIT_REQUEST_RTL) tests/unit_request/tb_request.sv > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

# Run one test, log in the build folder
.PHONY: unit_request_run
unit_request_run:
	@log=$(UNIT_REQUEST_BUILD)/depth$(DEPTH)/$(TEST).log; \
	$(UNIT_REQUEST_BUILD)/depth$(DEPTH)/Vtb_request +test=$(TEST) > $$log 2>&1; \
	if grep -q "^TEST $(TEST) PASS" $$log && ! grep -q "error" $$log; then \
	  echo "pass  $(TEST) (HAZARD_DEPTH=$(DEPTH))"; \
	else \
	  echo "FAIL  $(TEST) (HAZARD_DEPTH=$(DEPTH)), log in $$log"; grep -m 5 "error" $$log; exit 1; \
	fi
