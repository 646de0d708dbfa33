# Sign-off run and own checks

.PHONY: signoff own-checks own-checks-eco own-checks-fix own-checks-bad

OWN_DIR ?= $(BUILD)/own
SIGNOFF_FLAGS ?=
OWN_DB ?= $(firstword $(wildcard $(FLOW)/6_final.odb) $(FLOW)/3_5_place_dp.odb)
OWN_CHECKS := scan_shift reset_xcheck placed_figures ir_macro_powers
OWN_POWER ?= $(BUILD)/signoff/adrastea_sre/power/instances.tsv
export OWN_DIR

# Run one own check: name, database, bad input (may be empty), log. Shows its progress and its result line.
define run_own_check
	case_file=$(3); \
	case $(1) in \
	  scan_shift) scripts/scan_shift_sim $(2) $$case_file ;; \
	  reset_xcheck) scripts/reset_xcheck $$case_file ;; \
	  placed_figures) out=$(OWN_DIR)/placed_figures$${case_file:+_$$(basename $$case_file .tcl)}; mkdir -p $$out; \
	    PLACED_DB=$(2) PLACED_CASE=$$case_file PLACED_OUT=$$out/placed_figures.txt \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/placed_figures.tcl ;; \
	  ir_macro_powers) IR_DB=$(2) IR_CASE=$$case_file IR_POWER=$(OWN_POWER) \
	    IR_OUT=$(OWN_DIR)/ir_macro_powers$${case_file:+_$$(basename $$case_file .tcl)} \
	    $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/ir_macro_powers.tcl ;; \
	  eco_touched) scripts/eco_touched $${TOUCHED_BASE:-$(2)} $(2) $$case_file ;; \
	  fix_equiv) final=$(2); scripts/fix_equiv $(FIX_FLOW)/1_synth.v $${final%.odb}.v $$case_file ;; \
	  fix_touched) TOUCHED_NAME=fix_touched TOUCHED_LIMIT_PCT=$(FIX_TOUCHED_PCT) TOUCHED_SPARES=apart \
	    TOUCHED_BASE_LABEL="the 1,100 MHz revision's final database" \
	    scripts/eco_touched $${FIX_TOUCHED_START:-$(2)} $(2) $$case_file ;; \
	  spare_cells) out=$(OWN_DIR)/spare_cells$${case_file:+_$$(basename $$case_file .tcl)}; mkdir -p $$out; \
	    SPARE_DB=$(2) SPARE_CASE=$$case_file SPARE_OUT=$$out/spare_cells.txt \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/spare_cells.tcl ;; \
	esac 2>&1 | tee $(4) | grep --line-buffered -E '^(==|  FAIL|PASS|FAIL)'; \
	grep -qE "^(PASS|FAIL) $(1):" $(4) || echo "FAIL $(1): no result, log in $(4)" | tee -a $(4)
endef

# Run own checks on a database and hold their misses to signoff/pending: checks, database, folder, key prefix.
define own_checks
	@mkdir -p $(3)
	@echo "== own checks on $(2)"
	@for check in $(1); do \
	  echo "== $$check"; \
	  $(call run_own_check,$$check,$(2),,$(3)/$$check.log); \
	done
	@status=0; \
	for check in $(1); do \
	  verdict=$$(grep -E "^(PASS|FAIL) $$check:" $(3)/$$check.log | tail -n 1 | cut -d' ' -f1); \
	  listed=$$(grep -E "^$(4)$$check[[:space:]]" signoff/pending); \
	  if [ "$$verdict" = FAIL ] && [ -z "$$listed" ]; then \
	    echo "ERROR: $(4)$$check fails and has no row in signoff/pending"; status=1; \
	  elif [ "$$verdict" = PASS ] && [ -n "$$listed" ]; then \
	    echo "ERROR: $(4)$$check passes, so its row in signoff/pending must go"; status=1; \
	  elif [ "$$verdict" = FAIL ]; then \
	    echo "open: $(4)$$check, listed in signoff/pending"; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "OWN CHECKS FAIL"; \
	elif grep -qE '^FAIL [a-z_]+:' $(addprefix $(3)/,$(addsuffix .log,$(1))); then \
	  echo "OWN CHECKS OPEN"; \
	else echo "OWN CHECKS PASS"; fi; \
	exit $$status
endef

own-checks:
	$(call own_checks,$(OWN_CHECKS),$(OWN_DB),$(OWN_DIR),)

# The ECO revision's own checks run on its final database, with eco_touched against the base it started from.
# Their rows in signoff/pending carry the prefix eco_.
ECO_OWN_DIR ?= $(BUILD)/own_eco
ECO_OWN_CHECKS := eco_touched scan_shift reset_xcheck placed_figures
own-checks-eco: export TOUCHED_BASE = $(ECO_FLOW)/0_base.odb
own-checks-eco: export OWN_DIR = $(ECO_OWN_DIR)
own-checks-eco:
	$(call own_checks,$(ECO_OWN_CHECKS),$(ECO_FLOW)/6_final.odb,$(ECO_OWN_DIR),eco_)

# The functional ECO revision's own checks run on its final database and its patched RTL. fix_touched counts its
# own changes against the 1,100 MHz revision's database that it started from, and eco_touched every change since
# the base. Their rows in signoff/pending carry the prefix fix_.
FIX_OWN_DIR ?= $(BUILD)/own_fix
FIX_OWN_CHECKS := fix_equiv fix_touched eco_touched spare_cells scan_shift reset_xcheck placed_figures ir_macro_powers
FIX_TOUCHED_PCT := 0.5
own-checks-fix: export FIX_TOUCHED_START = $(FIX_FLOW)/0_start.odb
own-checks-fix: export TOUCHED_BASE = $(ECO_FLOW)/0_base.odb
own-checks-fix: export OWN_DIR = $(FIX_OWN_DIR)
own-checks-fix: export DESIGN_JSON = $(FIX_SRC)/design.json
own-checks-fix: export MODELS_DIR = $(FIX_SRC)/tb/models
own-checks-fix: OWN_POWER = $(BUILD)/signoff/adrastea_sre_fix/power/instances.tsv
own-checks-fix:
	$(call own_checks,$(FIX_OWN_CHECKS),$(FIX_FLOW)/6_final.odb,$(FIX_OWN_DIR),fix_)

# Show that each own check fails on its bad inputs in tests/cases, and for the reason that the case names
own-checks-bad: export FIX_TOUCHED_START = $(FIX_FLOW)/0_start.odb
own-checks-bad:
	@mkdir -p $(OWN_DIR)/bad
	@for case in tests/cases/own_*; do \
	  name=$$(basename $$case); \
	  case $$name in \
	    own_scan_shift_*) check=scan_shift ;; \
	    own_reset_xcheck_*) check=reset_xcheck ;; \
	    own_placed_*) check=placed_figures ;; \
	    own_ir_macro_powers_*) check=ir_macro_powers ;; \
	    own_eco_touched_*) check=eco_touched ;; \
	    own_fix_touched_*) check=fix_touched ;; \
	    own_fix_equiv_*) check=fix_equiv ;; \
	    own_spare_cells_*) check=spare_cells ;; \
	    *) echo "ERROR: no check for $$case"; exit 1 ;; \
	  esac; \
	  expected=$$(sed -n -e 's/^set expected_miss *"\(.*\)"/\1/p' -e 's/^# expected miss: *//p' $$case); \
	  [ -n "$$expected" ] || { echo "ERROR: $$case names no expected miss"; exit 1; }; \
	  echo "== $$case, expected to fail on '$$expected'"; \
	  log=$(OWN_DIR)/bad/$$name.log; \
	  db=$(OWN_DB); \
	  case $$name in own_fix_*|own_spare_*) db=$(FIX_FLOW)/6_final.odb ;; esac; \
	  { $(call run_own_check,$$check,$$db,$$case,$$log); } > /dev/null; \
	  result=$$(grep -E "^(PASS|FAIL) $$check:" $$log | tail -n 1); \
	  echo "$$result"; \
	  case $$result in \
	    "FAIL $$check:"*"$$expected"*) ;; \
	    "FAIL"*) echo "ERROR: $$case did not fail on '$$expected'"; exit 1 ;; \
	    *) echo "ERROR: $$check passed $$case"; exit 1 ;; \
	  esac; \
	done; echo "every own check failed on its bad inputs"

# Rebuild the base from a clean flow folder to GDS, then the 1,100 MHz revision from a copy of its final database,
# then the functional ECO revision from a copy of that revision's final database, and sign off all three with their
# own checks. SIGNOFF_FLAGS passes options to the sign-off command, such as --record to renew runs/signoff.csv, or
# --release to apply the release bars. The command refuses the two together (a release compares its figures with the
# record), so make stops before the flow when both are given. The fix revision's sign-off takes SIGNOFF_FLAGS
# without --release, since its equiv row in signoff/pending fails under the release bars.
# Each sign-off runs in the background as soon as its revision is built, since none writes what another reads, so
# the three sign-offs overlap with each other and with the later builds. On R17's design the base and ECO sign-offs
# took over two hours each beside other runs, so one after another the three would put the target past eight
# hours. The fix build starts once the 1,100 MHz revision's views are written. The own checks of a revision follow
# its sign-off, as ir_macro_powers reads its power report. Every step runs even when an earlier one fails.
# make ends with status 0 only when each sign-off's verdict line matches its revision's expected verdict, and every
# own check passes.
# Each sub-make stands on a line of its own, so that make -n prints the other steps rather than running them.
SIGNOFF_CORES ?= 5
FIX_SIGNOFF_CORES ?= 5
BASE_SIGNOFF := $(BUILD)/signoff/adrastea_sre
ECO_SIGNOFF := $(BUILD)/signoff/adrastea_sre_eco
FIX_SIGNOFF := $(BUILD)/signoff/adrastea_sre_fix
FIX_SIGNOFF_FLAGS ?= $(filter-out --release,$(SIGNOFF_FLAGS))
EXPECT_BASE := ^SIGNOFF PASS adrastea_sre:
EXPECT_ECO := ^SIGNOFF PASS adrastea_sre_eco:
# the fix revision is open on its equiv 'tool:' row alone
EXPECT_FIX := ^SIGNOFF OPEN adrastea_sre_fix \(not signed off\): [0-9]+ passed; open: equiv(;|$$)

# Start a sign-off in the background: configuration, output folder, flags, cores, and the status file of a sign-off
# that it waits for (may be empty)
define background_signoff
	@mkdir -p $(BUILD)/signoff; rm -f $(2).rc; \
	echo "== signoff run $(1) in the background$(if $(5), once $(5) is written), log in $(2).log"; \
	( $(if $(5),while [ ! -e $(5) ]; do sleep 30; done;) \
	  signoff run $(1) --out $(2) -j $(4) $(3) > $(2).log 2>&1; echo $$? > $(2).rc ) &
endef

# Wait for a background sign-off, print its log and hold its verdict line to the expected one: configuration,
# output folder, expected verdict (an extended regular expression)
define await_signoff
	@while [ ! -e $(2).rc ]; do sleep 30; done; \
	echo "== signoff run $(1)"; cat $(2).log; \
	if [ "$$(cat $(2).rc)" = 0 ] && grep -qE '$(3)' $(2).log; then \
	  echo "== $(1): the verdict expected"; \
	else \
	  echo "ERROR: $(1) ended with status $$(cat $(2).rc), not with a verdict line matching '$(3)'"; \
	  touch $(OWN_DIR)/signoff.failed; \
	fi
endef

signoff:
	@if [ -n "$(filter --release,$(SIGNOFF_FLAGS))" ] && [ -n "$(filter --record,$(SIGNOFF_FLAGS))" ]; then \
	  echo "ERROR: SIGNOFF_FLAGS gives --release and --record together; the sign-off command refuses that"; \
	  exit 1; fi
	@mkdir -p $(OWN_DIR); rm -f $(OWN_DIR)/signoff.failed
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory final || { echo "ERROR: the flow stopped before the final database"; \
	  mkdir -p $(OWN_DIR); touch $(OWN_DIR)/signoff.failed; }
	$(call background_signoff,signoff/adrastea_sre.toml,$(BASE_SIGNOFF),$(SIGNOFF_FLAGS),$(SIGNOFF_CORES),)
	$(MAKE) --no-print-directory clean-eco
	$(MAKE) --no-print-directory eco-final eco-views || { echo "ERROR: the ECO stopped before its final database"; \
	  touch $(OWN_DIR)/signoff.failed; }
	$(call background_signoff,signoff/adrastea_sre_eco.toml,$(ECO_SIGNOFF),$(SIGNOFF_FLAGS),$(SIGNOFF_CORES),)
	$(MAKE) --no-print-directory clean-fix
	$(MAKE) --no-print-directory fix-src fix-synth fix-final fix-views || { echo "ERROR: the functional ECO stopped \
	  before its final database"; touch $(OWN_DIR)/signoff.failed; }
	$(call background_signoff,signoff/adrastea_sre_fix.toml,$(FIX_SIGNOFF),$(FIX_SIGNOFF_FLAGS),$(FIX_SIGNOFF_CORES),)
	$(call await_signoff,signoff/adrastea_sre.toml,$(BASE_SIGNOFF),$(EXPECT_BASE))
	$(MAKE) --no-print-directory own-checks OWN_DB=$(FLOW)/6_final.odb || touch $(OWN_DIR)/signoff.failed
	$(call await_signoff,signoff/adrastea_sre_eco.toml,$(ECO_SIGNOFF),$(EXPECT_ECO))
	$(MAKE) --no-print-directory own-checks-eco || touch $(OWN_DIR)/signoff.failed
	$(call await_signoff,signoff/adrastea_sre_fix.toml,$(FIX_SIGNOFF),$(EXPECT_FIX))
	$(MAKE) --no-print-directory own-checks-fix || touch $(OWN_DIR)/signoff.failed
	@if [ -e $(OWN_DIR)/signoff.failed ]; then echo "make signoff failed, see above"; exit 1; fi; \
	echo "make signoff: every sign-off gave its expected verdict and every own check passed"
