# Timing ECO revision: rounds on a copy of the base's final database at 909 ps, then fill, GDS and views

ECO_FLOW := $(BUILD)/adrastea_sre_eco
ECO_PERIOD := 909
ECO_THREADS ?= $(THREADS)
ECO_ROUNDS := 1_round1 2_round2
ECO_LAST := $(lastword $(ECO_ROUNDS))
ECO_BASE_DB ?= $(FLOW)/6_final.odb
ECO_BASE_NETLIST ?= $(FLOW)/6_final.v
ECO_VIEWS := $(ECO_FLOW)/views

# Every ECO session gets the revision's period and folder. The base's own stages keep theirs, and no ECO target
# builds the base: it is taken as it stands.
ECO_ENV := FLOW_DIR=$(ECO_FLOW) LIB_DIR=$(FLOW)/lib CORE_PERIOD=$(ECO_PERIOD) THREADS=$(ECO_THREADS)
ECO_SETUP := eco/setup.tcl $(OR_SETUP)
ECO_SDC := constraints/func.sdc constraints/shift.sdc

# Run one ECO session: script, log name, extra environment.
define eco_session
	@echo "== $(2)"
	@start=$$(date +%s); \
	$(ECO_ENV) $(3) $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit $(1) > $(ECO_FLOW)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(ECO_FLOW)/logs/$(2).log; echo "$(2) failed, log in $(ECO_FLOW)/logs/$(2).log"; exit 1; }; \
	echo "   $(2) done in $$(( $$(date +%s) - start )) s"
endef

# Stamps hold the content hashes of a step's inputs, as the base's do.
$(ECO_FLOW)/.%.sum: FORCE
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo "period $(ECO_PERIOD)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The base's final database and netlist are hashed without being prerequisites, so a change in the base's flow
# files never starts the base's stages from here.
$(ECO_FLOW)/.base.sum: FORCE
	@test -f $(ECO_BASE_DB) -a -f $(ECO_BASE_NETLIST) -a -d $(FLOW)/lib \
	  || { echo "no base database, netlist or Liberty under $(FLOW): build the base first (make final)"; exit 1; }
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@sha256sum $(ECO_BASE_DB) $(ECO_BASE_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the base's final database and netlist. The rounds start from the copy and never write the base.
$(ECO_FLOW)/0_base.odb $(ECO_FLOW)/0_base.v &: $(ECO_FLOW)/.base.sum
	@echo "== 0_base from $(ECO_BASE_DB)"
	@cp $(ECO_BASE_DB) $(ECO_FLOW)/0_base.odb
	@cp $(ECO_BASE_NETLIST) $(ECO_FLOW)/0_base.v

# Extraction and timing of a database: stage name. Timing runs one session for each mode and corner, as the
# sign-off does, all four side by side. A SPEF carries the time it was written, so later
# steps hash the extraction's stamp in its place.
define eco_stage_timing
$(ECO_FLOW)/.$(1)_extract.sum: $(ECO_FLOW)/$(1).odb eco/extract.tcl flow/settings.tcl
$(ECO_FLOW)/$(1).spef: $(ECO_FLOW)/.$(1)_extract.sum
	$$(call eco_session,eco/extract.tcl,$(1)_extract,ECO_DB=$(ECO_FLOW)/$(1).odb ECO_SPEF=$$@)

$(ECO_FLOW)/.$(1)_timing.sum: $(ECO_FLOW)/$(1).odb $(ECO_FLOW)/.$(1)_extract.sum eco/timing.tcl $(ECO_SETUP) $(ECO_SDC)
$(ECO_FLOW)/reports/$(1)_timing.done: $(ECO_FLOW)/.$(1)_timing.sum | $(ECO_FLOW)/$(1).spef
	@echo "== $(1)_timing"
	@start=$$$$(date +%s); status=0; pids=""; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    $(ECO_ENV) ECO_MODE=$$$$mode ECO_CORNERS=$$$$corner ECO_DB=$(ECO_FLOW)/$(1).odb ECO_SPEF=$(ECO_FLOW)/$(1).spef \
	      ECO_FIGURES=$(ECO_FLOW)/reports/$(1)_$$$${mode}_$$$$corner.fig \
	      ECO_REPORT=$(ECO_FLOW)/reports/$(1)_$$$${mode}_$$$${corner}_timing.txt \
	      $(OPENROAD) -no_init -no_splash -threads 1 -exit eco/timing.tcl \
	      > $(ECO_FLOW)/logs/$(1)_timing_$$$${mode}_$$$$corner.log 2>&1 & pids="$$$$pids $$$$!"; \
	  done; \
	done; \
	for pid in $$$$pids; do wait $$$$pid || status=1; done; \
	if [ $$$$status -ne 0 ]; then echo "$(1)_timing failed, logs in $(ECO_FLOW)/logs/$(1)_timing_*.log"; exit 1; fi; \
	touch $$@; echo "   $(1)_timing done in $$$$(( $$$$(date +%s) - start )) s"
endef

# A round: its stage name, the stage before it, and the rounds so far. eco/roundN.tcl holds what differs from
# the defaults in eco/round.tcl.
define eco_round
$(ECO_FLOW)/.$(1).sum: $(ECO_FLOW)/$(2).odb $(ECO_FLOW)/.$(2)_extract.sum eco/$(word 2,$(subst _, ,$(1))).tcl \
  eco/round.tcl eco/changes.tcl flow/router.tcl flow/eco_route.tcl constraints/func.sdc $(ECO_SETUP)
$(ECO_FLOW)/$(1).odb $(ECO_FLOW)/reports/$(1)_changes.txt &: $(ECO_FLOW)/.$(1).sum | $(ECO_FLOW)/$(2).spef
	$$(call eco_session,eco/$(word 2,$(subst _, ,$(1))).tcl,$(1),)

$(call eco_stage_timing,$(1))

$(ECO_FLOW)/reports/$(1).txt: $(ECO_FLOW)/reports/$(2)_timing.done $(ECO_FLOW)/reports/$(1)_timing.done \
  $(ECO_FLOW)/reports/$(1)_changes.txt eco/report.tcl
	@FLOW_DIR=$(ECO_FLOW) ECO_BEFORE=$(2) ECO_AFTER=$(1) ECO_ROUNDS="$(3)" \
	  $(OPENROAD) -no_init -no_splash -exit eco/report.tcl > $(ECO_FLOW)/logs/$(1)_report.log 2>&1 \
	  || { cat $(ECO_FLOW)/logs/$(1)_report.log; exit 1; }
	@cat $$@

.PHONY: eco-$(word 2,$(subst _, ,$(1)))
eco-$(word 2,$(subst _, ,$(1))): $(ECO_FLOW)/reports/$(1).txt
endef

ECO_STAGES := 0_base $(ECO_ROUNDS)
$(eval $(call eco_stage_timing,0_base))
$(foreach n,$(shell seq 1 $(words $(ECO_ROUNDS))),$(eval $(call eco_round,$(word $(n),$(ECO_ROUNDS)),$(word $(n),\
  $(ECO_STAGES)),$(wordlist 1,$(n),$(ECO_ROUNDS)))))

# Fill and final database by the base's finishing step, which reads 5_3_eco.odb of its folder: here the last round.
$(ECO_FLOW)/.finish.sum: $(ECO_FLOW)/$(ECO_LAST).odb flow/finish.tcl constraints/func.sdc $(OR_SETUP)
$(ECO_FLOW)/6_1_fill.odb $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v &: \
  $(ECO_FLOW)/.finish.sum
	@ln -sf $(ECO_LAST).odb $(ECO_FLOW)/5_3_eco.odb
	$(call eco_session,flow/finish.tcl,6_final,)

# GDS by the base's streaming step
$(ECO_FLOW)/.gds.sum: $(ECO_FLOW)/6_final.def flow/gds.py $(GDS_INPUTS)
$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/.gds.sum
	@echo "== eco 6_final.gds"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py --def $(ECO_FLOW)/6_final.def --top adrastea_sre \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(filter %.lef,$(GDS_INPUTS)) --gds $(filter %.gds,$(GDS_INPUTS)) \
	  --allow-empty 'fake.*' --out $@ > $(ECO_FLOW)/logs/6_gds.log 2>&1 \
	  || { rm -f $@; tail -n 40 $(ECO_FLOW)/logs/6_gds.log; echo "eco 6_final.gds failed, log in $(ECO_FLOW)/logs/6_gds.log"; exit 1; }; \
	echo "   eco 6_final.gds done in $$(( $$(date +%s) - start )) s"

# Hand-off views by the base's step, one session a corner
ECO_VIEW_FILES := $(ECO_VIEWS)/adrastea_sre.lef $(ECO_VIEWS)/adrastea_sre.v $(ECO_VIEWS)/adrastea_sre.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/adrastea_sre_$(corner).lib $(ECO_VIEWS)/adrastea_sre_$(corner).spef)
$(ECO_FLOW)/.views.sum: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.v flow/views.tcl flow/views_sdc.tcl constraints/func.sdc $(OR_SETUP)
$(ECO_VIEW_FILES) &: $(ECO_FLOW)/.views.sum
	@mkdir -p $(ECO_VIEWS)
	@for corner in $(VIEW_CORNERS); do \
	  echo "== eco 6_views_$$corner"; start=$$(date +%s); \
	  $(ECO_ENV) VIEW_CORNER=$$corner $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/views.tcl \
	    > $(ECO_FLOW)/logs/6_views_$$corner.log 2>&1 \
	    || { tail -n 40 $(ECO_FLOW)/logs/6_views_$$corner.log; echo "eco 6_views_$$corner failed"; exit 1; }; \
	  echo "   eco 6_views_$$corner done in $$(( $$(date +%s) - start )) s"; \
	done
	@echo "== eco 6_views_sdc"; start=$$(date +%s); \
	$(ECO_ENV) $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/views_sdc.tcl > $(ECO_FLOW)/logs/6_views_sdc.log 2>&1 \
	  || { tail -n 40 $(ECO_FLOW)/logs/6_views_sdc.log; echo "eco 6_views_sdc failed"; exit 1; }; \
	echo "   eco 6_views_sdc done in $$(( $$(date +%s) - start )) s"

.PHONY: eco-base eco-rounds eco-final eco-views eco-touched eco-touched-bad clean-eco
eco-base: $(ECO_FLOW)/reports/0_base_timing.done
eco-rounds: $(foreach round,$(ECO_ROUNDS),$(ECO_FLOW)/reports/$(round).txt)
eco-final: eco-rounds $(ECO_FLOW)/6_final.gds
eco-views: $(ECO_VIEW_FILES)

clean-eco:
	rm -rf $(ECO_FLOW)

# Count the instances that all rounds together changed against the base, and check macros, pins and scan.
ECO_TOUCHED_DB ?= $(firstword $(wildcard $(ECO_FLOW)/6_final.odb) $(ECO_FLOW)/$(ECO_LAST).odb)
eco-touched:
	@mkdir -p $(OWN_DIR)
	@scripts/eco_touched $(ECO_FLOW)/0_base.odb $(ECO_TOUCHED_DB) 2>&1 | tee $(OWN_DIR)/eco_touched.log \
	  | grep --line-buffered -E '^(==|  FAIL|  ok|PASS|FAIL)'; exit $${PIPESTATUS[0]}

# Show that the check fails on each bad input in tests/cases, and for the reason that the case names.
eco-touched-bad:
	@mkdir -p $(OWN_DIR)/bad
	@for case in tests/cases/own_eco_touched_*; do \
	  expected=$$(sed -n 's/^set expected_miss *"\(.*\)"/\1/p' $$case); \
	  [ -n "$$expected" ] || { echo "ERROR: $$case names no expected miss"; exit 1; }; \
	  echo "== $$case, expected to fail on '$$expected'"; \
	  log=$(OWN_DIR)/bad/$$(basename $$case).log; \
	  scripts/eco_touched $(ECO_FLOW)/0_base.odb $(ECO_TOUCHED_DB) $$case > $$log 2>&1; status=$$?; \
	  result=$$(grep -E '^(PASS|FAIL) eco_touched:' $$log | tail -n 1); \
	  echo "$$result"; \
	  if [ $$status -eq 0 ]; then echo "ERROR: eco_touched passed $$case"; exit 1; fi; \
	  case $$result in *"$$expected"*) ;; *) echo "ERROR: $$case did not fail on '$$expected'"; exit 1 ;; esac; \
	done; echo "eco_touched failed on every bad input"
