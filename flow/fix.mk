# Functional ECO revision: the patched RTL and bench, and the patch in a copy of the timing ECO revision's layout

FIX_FLOW := $(BUILD)/adrastea_sre_fix
FIX_SRC := $(FIX_FLOW)/src
FIX_PERIOD := 909
FIX_PATCHES := eco/fix/rtl.patch eco/fix/bench.patch
FIX_SOURCES = $(sort $(shell find rtl tb model -type f -not -name '*.pyc' -not -path '*/__pycache__/*')) design.json

# The patched RTL in the order that design.json gives
FIX_RTL_FILES = $(shell $(PYTHON) -c 'import json; \
  print(" ".join(f for f in json.load(open("$(FIX_SRC)/design.json"))["files"] if "/rtl/" in f))')

# Copy the RTL, bench and reference model, and apply the revision's patches to the copy. rtl/, tb/ and model/ hold
# the base revision's code.
$(FIX_FLOW)/.src.sum: FORCE
	@mkdir -p $(FIX_FLOW)
	@sha256sum $(FIX_SOURCES) $(FIX_PATCHES) eco/fix/design_json.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FIX_SRC)/design.json: $(FIX_FLOW)/.src.sum
	@echo "== fix sources in $(FIX_SRC)"
	@rm -rf $(FIX_SRC)
	@mkdir -p $(FIX_SRC)
	@cp -r rtl tb model $(FIX_SRC)/
	@for patch in $(FIX_PATCHES); do \
	  [ -s $$patch ] || continue; \
	  patch -d $(FIX_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "$$patch does not apply"; rm -f $@; exit 1; }; \
	done
	@$(PYTHON) eco/fix/design_json.py design.json $(FIX_SRC) 0.$(FIX_PERIOD) > $@.new && mv $@.new $@

# Synthesis of the patched RTL by the base's script and settings, so that unchanged logic maps as it did there
$(FIX_FLOW)/.synth.sum: $(FIX_SRC)/design.json flow/synth.tcl flow/settings.tcl $(FLOW)/lib/.unpacked
	@{ sha256sum $(FIX_RTL_FILES) flow/synth.tcl flow/settings.tcl; echo "period $(CORE_PERIOD)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FIX_FLOW)/1_synth.v: $(FIX_FLOW)/.synth.sum
	@echo "== fix 1_synth"
	@mkdir -p $(FIX_FLOW)/logs $(FIX_FLOW)/reports
	@start=$$(date +%s); \
	FLOW_DIR=$(FIX_FLOW) RTL_FILES="$(FIX_RTL_FILES)" $(YOSYS) -q -l $(FIX_FLOW)/logs/1_synth.log -c flow/synth.tcl \
	  > /dev/null || { tail -n 40 $(FIX_FLOW)/logs/1_synth.log; echo "fix 1_synth failed"; exit 1; }; \
	echo "   fix 1_synth done in $$(( $$(date +%s) - start )) s"

.PHONY: fix-src fix-synth
fix-src: $(FIX_SRC)/design.json
fix-synth: $(FIX_FLOW)/1_synth.v

# ---------------------------------------------------------------------------
# Patch in the layout
# ---------------------------------------------------------------------------

FIX_THREADS ?= $(THREADS)
FIX_START_DB ?= $(ECO_FLOW)/6_final.odb
FIX_START_NETLIST ?= $(ECO_FLOW)/6_final.v
# The patch met setup and hold in both modes at SS and FF with at least 26 ps on its own paths, so the revision
# has no repair round. One would follow 1_patch as the timing ECO's rounds do (eco/round.tcl). The spare cells
# follow the patch, so that a later metal-only change of this stepping finds them.
FIX_STAGES := 0_start 1_patch 2_spares
FIX_LAST := $(lastword $(FIX_STAGES))
FIX_VIEWS := $(FIX_FLOW)/views
FIX_PLAN := $(FIX_FLOW)/plan
FIX_ENV := FLOW_DIR=$(FIX_FLOW) LIB_DIR=$(FLOW)/lib CORE_PERIOD=$(FIX_PERIOD) THREADS=$(FIX_THREADS)
FIX_LIBERTY := --liberty '$(FLOW)/lib/*_SS_*.lib' --liberty '$(PLATFORM_DIR)/lib/NLDM/fake*.lib'

# Run one OpenROAD session of the revision: script, log name, extra environment.
define fix_session
	@echo "== fix $(2)"
	@start=$$(date +%s); \
	$(FIX_ENV) $(3) $(OPENROAD) -no_init -no_splash -threads $(FIX_THREADS) -exit $(1) > $(FIX_FLOW)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(FIX_FLOW)/logs/$(2).log; echo "fix $(2) failed, log in $(FIX_FLOW)/logs/$(2).log"; exit 1; }; \
	echo "   fix $(2) done in $$(( $$(date +%s) - start )) s"
endef

# Stamps hold the content hashes of a step's inputs.
$(FIX_FLOW)/.%.sum: FORCE
	@mkdir -p $(FIX_FLOW)/logs $(FIX_FLOW)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo "period $(FIX_PERIOD)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The 1,100 MHz revision's final database and netlist are hashed without being prerequisites, so that nothing
# here builds that revision or the base.
$(FIX_FLOW)/.start.sum: FORCE
	@test -f $(FIX_START_DB) -a -f $(FIX_START_NETLIST) -a -d $(FLOW)/lib \
	  || { echo "no final database or netlist under $(ECO_FLOW): build the 1,100 MHz revision first (make eco-final)"; \
	  exit 1; }
	@mkdir -p $(FIX_FLOW)/logs $(FIX_FLOW)/reports
	@sha256sum $(FIX_START_DB) $(FIX_START_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the 1,100 MHz revision's final database and netlist. The patch starts from the copy.
$(FIX_FLOW)/0_start.odb $(FIX_FLOW)/0_start.v &: $(FIX_FLOW)/.start.sum
	@echo "== fix 0_start from $(FIX_START_DB)"
	@cp $(FIX_START_DB) $(FIX_FLOW)/0_start.odb
	@cp $(FIX_START_NETLIST) $(FIX_FLOW)/0_start.v

# Extraction and timing of a stage, one session for each mode and corner, as the sign-off times them. A SPEF
# carries the time it was written, so later steps hash the extraction's stamp in its place.
define fix_stage_timing
$(FIX_FLOW)/.$(1)_extract.sum: $(FIX_FLOW)/$(1).odb eco/extract.tcl flow/settings.tcl
$(FIX_FLOW)/$(1).spef: $(FIX_FLOW)/.$(1)_extract.sum
	$$(call fix_session,eco/extract.tcl,$(1)_extract,ECO_DB=$(FIX_FLOW)/$(1).odb ECO_SPEF=$$@)

$(FIX_FLOW)/.$(1)_timing.sum: $(FIX_FLOW)/$(1).odb $(FIX_FLOW)/.$(1)_extract.sum eco/timing.tcl $(ECO_SETUP) $(ECO_SDC)
$(FIX_FLOW)/reports/$(1)_timing.done: $(FIX_FLOW)/.$(1)_timing.sum | $(FIX_FLOW)/$(1).spef
	@echo "== fix $(1)_timing"
	@start=$$$$(date +%s); status=0; pids=""; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    $(FIX_ENV) ECO_MODE=$$$$mode ECO_CORNERS=$$$$corner ECO_DB=$(FIX_FLOW)/$(1).odb ECO_SPEF=$(FIX_FLOW)/$(1).spef \
	      ECO_FIGURES=$(FIX_FLOW)/reports/$(1)_$$$${mode}_$$$$corner.fig \
	      ECO_REPORT=$(FIX_FLOW)/reports/$(1)_$$$${mode}_$$$${corner}_timing.txt \
	      $(OPENROAD) -no_init -no_splash -threads 1 -exit eco/timing.tcl \
	      > $(FIX_FLOW)/logs/$(1)_timing_$$$${mode}_$$$$corner.log 2>&1 & pids="$$$$pids $$$$!"; \
	  done; \
	done; \
	for pid in $$$$pids; do wait $$$$pid || status=1; done; \
	if [ $$$$status -ne 0 ]; then echo "fix $(1)_timing failed, logs in $(FIX_FLOW)/logs/$(1)_timing_*.log"; exit 1; fi; \
	touch $$@; echo "   fix $(1)_timing done in $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach stage,$(FIX_STAGES),$(eval $(call fix_stage_timing,$(stage))))

# Plan the patch from the synthesized patched RTL and the start netlist
$(FIX_FLOW)/.plan.sum: $(FIX_FLOW)/1_synth.v $(FIX_FLOW)/0_start.v eco/fix/plan.py $(wildcard eco/fix/planner/*.py)
$(FIX_PLAN)/plan.json: $(FIX_FLOW)/.plan.sum
	@echo "== fix plan"
	@mkdir -p $(FIX_PLAN)
	@start=$$(date +%s); \
	$(PYTHON) eco/fix/plan.py --new $(FIX_FLOW)/1_synth.v --final $(FIX_FLOW)/0_start.v $(FIX_LIBERTY) \
	  --out $(FIX_PLAN) > $(FIX_FLOW)/logs/plan.log 2>&1 \
	  || { rm -f $@; tail -n 40 $(FIX_FLOW)/logs/plan.log; echo "fix plan failed, log in $(FIX_FLOW)/logs/plan.log"; exit 1; }; \
	echo "   fix plan done in $$(( $$(date +%s) - start )) s"

# Show that the planner's self-check fails on each damaged plan in tests/cases, for the reason that the case names
.PHONY: fix-plan-bad
fix-plan-bad: $(FIX_FLOW)/1_synth.v $(FIX_FLOW)/0_start.v
	@mkdir -p $(FIX_FLOW)/plan_bad
	@echo "== fix plan, damaged by $(words $(wildcard tests/cases/fix_plan_*.json)) cases"
	@$(PYTHON) eco/fix/plan.py --new $(FIX_FLOW)/1_synth.v --final $(FIX_FLOW)/0_start.v $(FIX_LIBERTY) \
	  --out $(FIX_FLOW)/plan_bad $(foreach case,$(wildcard tests/cases/fix_plan_*.json),--case $(case)) \
	  > $(FIX_FLOW)/logs/plan_bad.log 2>&1; \
	status=0; \
	for case in tests/cases/fix_plan_*.json; do \
	  line=$$(grep -E "^  case $$(basename $$case): " $(FIX_FLOW)/plan_bad/cases.txt); \
	  echo "$${line:-  case $$(basename $$case): no result}"; \
	  case $$line in *"failed as expected"*) ;; *) status=1 ;; esac; \
	done; \
	if [ $$status -ne 0 ]; then echo "ERROR: a damaged plan passed the self-check"; exit 1; fi; \
	echo "the self-check failed on every damaged plan"

# Apply the plan to the start database: add and connect the new cells, remove the gates left without a load,
# legalize the new cells with every other cell locked, and route the changed nets.
FIX_STAGE_TCL := eco/fix/stage.tcl eco/changes.tcl flow/router.tcl flow/eco_route.tcl constraints/func.sdc $(ECO_SETUP)
$(FIX_FLOW)/.1_patch.sum: $(FIX_FLOW)/0_start.odb $(FIX_FLOW)/.0_start_extract.sum $(FIX_PLAN)/plan.json \
  eco/fix/patch.tcl $(FIX_STAGE_TCL)
$(FIX_FLOW)/1_patch.odb $(FIX_FLOW)/reports/1_patch_changes.txt &: $(FIX_FLOW)/.1_patch.sum | $(FIX_FLOW)/0_start.spef
	$(call fix_session,eco/fix/patch.tcl,1_patch,FIX_INPUT=0_start FIX_OUTPUT=1_patch FIX_PLAN=$(FIX_PLAN)/plan.json)

# Place the spare groups on free sites with every other cell locked, tie their inputs and route the tie nets
$(FIX_FLOW)/.2_spares.sum: $(FIX_FLOW)/1_patch.odb $(FIX_FLOW)/.1_patch_extract.sum eco/fix/spares.tcl $(FIX_STAGE_TCL)
$(FIX_FLOW)/2_spares.odb $(FIX_FLOW)/reports/2_spares_changes.txt &: $(FIX_FLOW)/.2_spares.sum | $(FIX_FLOW)/1_patch.spef
	$(call fix_session,eco/fix/spares.tcl,2_spares,FIX_INPUT=1_patch FIX_OUTPUT=2_spares)

# Before-and-after table of every stage
$(FIX_FLOW)/reports/fix.txt: $(foreach stage,$(FIX_STAGES),$(FIX_FLOW)/reports/$(stage)_timing.done) \
  $(foreach stage,$(wordlist 2,9,$(FIX_STAGES)),$(FIX_FLOW)/reports/$(stage)_changes.txt) eco/fix/report.py
	@$(PYTHON) eco/fix/report.py --flow $(FIX_FLOW) --stages $(FIX_STAGES) --plan $(FIX_PLAN)/plan.json > $@.new \
	  && mv $@.new $@
	@cat $@

# Fill and final database by the base's finishing step, which reads 5_3_eco.odb of its folder: here the last stage.
$(FIX_FLOW)/.finish.sum: $(FIX_FLOW)/$(FIX_LAST).odb flow/finish.tcl constraints/func.sdc $(OR_SETUP)
$(FIX_FLOW)/6_1_fill.odb $(FIX_FLOW)/6_final.odb $(FIX_FLOW)/6_final.def $(FIX_FLOW)/6_final.v &: \
  $(FIX_FLOW)/.finish.sum
	@ln -sf $(FIX_LAST).odb $(FIX_FLOW)/5_3_eco.odb
	$(call fix_session,flow/finish.tcl,6_final,)

# GDS by the base's streaming step
$(FIX_FLOW)/.gds.sum: $(FIX_FLOW)/6_final.def flow/gds.py $(GDS_INPUTS)
$(FIX_FLOW)/6_final.gds: $(FIX_FLOW)/.gds.sum
	@echo "== fix 6_final.gds"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py --def $(FIX_FLOW)/6_final.def --top adrastea_sre \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(filter %.lef,$(GDS_INPUTS)) --gds $(filter %.gds,$(GDS_INPUTS)) \
	  --allow-empty 'fake.*' --out $@ > $(FIX_FLOW)/logs/6_gds.log 2>&1 \
	  || { rm -f $@; tail -n 40 $(FIX_FLOW)/logs/6_gds.log; echo "fix 6_final.gds failed, log in $(FIX_FLOW)/logs/6_gds.log"; exit 1; }; \
	echo "   fix 6_final.gds done in $$(( $$(date +%s) - start )) s"

# Hand-off views by the base's step, one session a corner
FIX_VIEW_FILES := $(FIX_VIEWS)/adrastea_sre.lef $(FIX_VIEWS)/adrastea_sre.v $(FIX_VIEWS)/adrastea_sre.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(FIX_VIEWS)/adrastea_sre_$(corner).lib $(FIX_VIEWS)/adrastea_sre_$(corner).spef)
$(FIX_FLOW)/.views.sum: $(FIX_FLOW)/6_final.odb $(FIX_FLOW)/6_final.v flow/views.tcl flow/views_sdc.tcl constraints/func.sdc $(OR_SETUP)
$(FIX_VIEW_FILES) &: $(FIX_FLOW)/.views.sum
	@mkdir -p $(FIX_VIEWS)
	@for corner in $(VIEW_CORNERS); do \
	  echo "== fix 6_views_$$corner"; start=$$(date +%s); \
	  $(FIX_ENV) VIEW_CORNER=$$corner $(OPENROAD) -no_init -no_splash -threads $(FIX_THREADS) -exit flow/views.tcl \
	    > $(FIX_FLOW)/logs/6_views_$$corner.log 2>&1 \
	    || { tail -n 40 $(FIX_FLOW)/logs/6_views_$$corner.log; echo "fix 6_views_$$corner failed"; exit 1; }; \
	  echo "   fix 6_views_$$corner done in $$(( $$(date +%s) - start )) s"; \
	done
	@echo "== fix 6_views_sdc"; start=$$(date +%s); \
	$(FIX_ENV) $(OPENROAD) -no_init -no_splash -threads $(FIX_THREADS) -exit flow/views_sdc.tcl > $(FIX_FLOW)/logs/6_views_sdc.log 2>&1 \
	  || { tail -n 40 $(FIX_FLOW)/logs/6_views_sdc.log; echo "fix 6_views_sdc failed"; exit 1; }; \
	echo "   fix 6_views_sdc done in $$(( $$(date +%s) - start )) s"
	@touch $(FIX_VIEW_FILES)

# Final layout with the spare groups marked
$(FIX_FLOW)/.spare_image.sum: $(FIX_FLOW)/6_final.odb flow/spare_image.tcl flow/image_setup.tcl
$(FIX_FLOW)/reports/6_final_spares.png: $(FIX_FLOW)/.spare_image.sum
	@echo "== fix spare image of 6_final"
	@FLOW_DIR=$(FIX_FLOW) IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit \
	  flow/spare_image.tcl > $(FIX_FLOW)/logs/6_final_spare_image.log 2>&1 \
	  || { tail -n 20 $(FIX_FLOW)/logs/6_final_spare_image.log; exit 1; }
	@test -s $@ || { echo "no picture written, log in $(FIX_FLOW)/logs/6_final_spare_image.log"; exit 1; }
	@echo "   picture in $@"

.PHONY: fix-start fix-plan fix-patch fix-spares fix-report fix-final fix-views fix-spare-image clean-fix
fix-start: $(FIX_FLOW)/reports/0_start_timing.done
fix-plan: $(FIX_PLAN)/plan.json
fix-patch: $(FIX_FLOW)/reports/1_patch_timing.done
fix-spares: $(FIX_FLOW)/reports/2_spares_timing.done
fix-spare-image: $(FIX_FLOW)/reports/6_final_spares.png
fix-report: $(FIX_FLOW)/reports/fix.txt
fix-final: fix-report $(FIX_FLOW)/6_final.gds
fix-views: $(FIX_VIEW_FILES)

clean-fix:
	rm -rf $(FIX_FLOW)
