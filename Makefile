# Adrastea-SRE build

SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 8
CORE_PERIOD ?= 938

export THREADS CORE_PERIOD

.PHONY: help ci test model-tests unit-tests bench
help:
	@echo "Checks:       ci (the CI steps), model-tests, unit-tests, bench, model (Murphi, outside CI)"
	@echo "Flow stages:  synth floorplan pdn scan_swap place_gp scan_stitch place_dp layout_image floorplan_image (flow: all)"
	@echo "Flow checks:  ci-flow check-floorplan check-floorplan-bad"
	@echo "Options:      BUILD=$(BUILD) THREADS=$(THREADS) CORE_PERIOD=$(CORE_PERIOD)"

FORCE:

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

ci test:
	BUILD=$(BUILD) THREADS=$(THREADS) bash scripts/ci.sh

model-tests:
	$(PYTHON) -m pytest -q model/tests

unit-tests:
	make -f tests/unit/unit.mk unit BUILD=$(BUILD)
	make -f tests/unit_request/unit_request.mk unit_request BUILD=$(BUILD)
	make -f tests/unit_return/unit_return.mk unit_return BUILD=$(BUILD)
	make -f tests/unit_top/unit_top.mk unit_top BUILD=$(BUILD)

bench:
	signoff run signoff/adrastea_sre.toml --only bench --out $(BUILD)/signoff/bench

-include model/murphi/model.mk

# ---------------------------------------------------------------------------
# Design sources
# ---------------------------------------------------------------------------

# RTL from design.json when it exists, else every source under rtl/ with the package first
DESIGN_JSON ?= design.json
RTL_FILES ?= $(or $(shell test -f $(DESIGN_JSON) && $(PYTHON) -c 'import json; \
  print(" ".join(f for f in json.load(open("$(DESIGN_JSON)"))["files"] if f.startswith("rtl/")))'), \
  rtl/sre_pkg.sv $(filter-out rtl/sre_pkg.sv,$(sort $(wildcard rtl/*.sv))))
export RTL_FILES

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------

FLOW := $(BUILD)/adrastea_sre
export FLOW_DIR := $(FLOW)
export LIB_DIR := $(FLOW)/lib

KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS := fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64
KIT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF, \
  $(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(vt)_$(corner)_nldm_2[12]*.lib*)))

OR_SETUP := flow/settings.tcl flow/platform.tcl

# Run one OpenROAD stage: script, database name.
define openroad_stage
	@echo "== $(2)"
	@start=$$(date +%s); \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/$(1).tcl > $(FLOW)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(FLOW)/logs/$(2).log; echo "$(2) failed, log in $(FLOW)/logs/$(2).log"; exit 1; }; \
	echo "   $(2) done in $$(( $$(date +%s) - start )) s"
endef

# Stamps hold the content hashes of a stage's inputs, so a stage reruns only when their content changes. Built
# files are named from the build folder down, so that the same build spelled as another path reruns nothing.
$(FLOW)/.%.sum: FORCE
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	@{ for input in $(filter-out FORCE,$^); do \
	     echo "$$(sha256sum < $$input | cut -d' ' -f1)  $${input#$(BUILD)/}"; \
	   done; echo "period $(CORE_PERIOD)"; echo "rtl $(RTL_FILES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW)/.libs.sum: $(KIT_LIBS) $(foreach macro,$(MACROS),$(KIT_LIB)/$(macro).lib)
$(FLOW)/.synth.sum: $(RTL_FILES) flow/synth.tcl flow/settings.tcl $(FLOW)/lib/.unpacked
$(FLOW)/.floorplan.sum: $(FLOW)/1_synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/taps.tcl $(OR_SETUP)
$(FLOW)/.pdn.sum: $(FLOW)/2_1_floorplan.odb flow/pdn.tcl $(OR_SETUP)
$(FLOW)/.scan_swap.sum: $(FLOW)/2_2_pdn.odb flow/scan_swap.tcl $(OR_SETUP)
$(FLOW)/.place_gp.sum: $(FLOW)/3_1_scan_swap.odb flow/place_gp.tcl constraints/func.sdc $(OR_SETUP)
$(FLOW)/.scan_stitch.sum: $(FLOW)/3_3_place_gp.odb flow/scan_stitch.tcl $(OR_SETUP)
$(FLOW)/.place_dp.sum: $(FLOW)/3_4_scan_stitch.odb flow/place_dp.tcl flow/port_cones.tcl constraints/func.sdc $(OR_SETUP)
$(FLOW)/.layout_image.sum: $(FLOW)/3_5_place_dp.odb flow/layout_image.tcl flow/image_setup.tcl
$(FLOW)/.layout_image_final.sum: $(FLOW)/6_final.odb flow/layout_image.tcl flow/image_setup.tcl
$(FLOW)/.floorplan_image.sum: $(FLOW)/3_5_place_dp.odb flow/floorplan_image.tcl flow/image_setup.tcl

# Unpack the kit's Liberty once, outside the repository. Each macro view gets a copy for each corner.
$(FLOW)/lib/.unpacked: $(FLOW)/.libs.sum
	@mkdir -p $(FLOW)/lib
	@for lib in $(KIT_LIBS); do \
	  case $$lib in *.gz) gunzip -c $$lib > $(FLOW)/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(FLOW)/lib/ ;; esac; \
	done
	@for macro in $(MACROS); do for corner in SS TT FF; do \
	  sed "1s/library *( *$$macro *)/library($${macro}_$$corner)/" $(KIT_LIB)/$$macro.lib > $(FLOW)/lib/$${macro}_$$corner.lib; \
	done; done
	@touch $@

$(FLOW)/1_synth.v: $(FLOW)/.synth.sum
	@echo "== 1_synth"
	@start=$$(date +%s); \
	$(YOSYS) -q -l $(FLOW)/logs/1_synth.log -c flow/synth.tcl > /dev/null \
	  || { tail -n 40 $(FLOW)/logs/1_synth.log; echo "1_synth failed"; exit 1; }; \
	echo "   1_synth done in $$(( $$(date +%s) - start )) s"

$(FLOW)/2_1_floorplan.odb: $(FLOW)/.floorplan.sum
	$(call openroad_stage,floorplan,2_1_floorplan)
$(FLOW)/2_2_pdn.odb: $(FLOW)/.pdn.sum
	$(call openroad_stage,pdn,2_2_pdn)
$(FLOW)/3_1_scan_swap.odb: $(FLOW)/.scan_swap.sum
	$(call openroad_stage,scan_swap,3_1_scan_swap)
$(FLOW)/3_3_place_gp.odb: $(FLOW)/.place_gp.sum
	$(call openroad_stage,place_gp,3_3_place_gp)
$(FLOW)/3_4_scan_stitch.odb: $(FLOW)/.scan_stitch.sum
	$(call openroad_stage,scan_stitch,3_4_scan_stitch)
$(FLOW)/3_5_place_dp.odb: $(FLOW)/.place_dp.sum
	$(call openroad_stage,place_dp,3_5_place_dp)

# Layout picture of a stage: stage name. The picture is drawn again when the database or the script changes.
define layout_picture
	@echo "== layout image of $(1)"
	@IMAGE_STAGE=$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit flow/layout_image.tcl \
	  > $(FLOW)/logs/$(1)_layout_image.log 2>&1 || { tail -n 20 $(FLOW)/logs/$(1)_layout_image.log; exit 1; }
	@test -s $(FLOW)/reports/$(1).png || { echo "no picture written, log in $(FLOW)/logs/$(1)_layout_image.log"; exit 1; }
	@echo "   picture in $(FLOW)/reports/$(1).png"
endef
$(FLOW)/reports/3_5_place_dp.png: $(FLOW)/.layout_image.sum
	$(call layout_picture,3_5_place_dp)
$(FLOW)/reports/6_final.png: $(FLOW)/.layout_image_final.sum
	$(call layout_picture,6_final)

# Placed design with the macros named, the cells coloured by unit and the pin groups on their edges
$(FLOW)/reports/3_5_place_dp_floorplan.png: $(FLOW)/.floorplan_image.sum
	@echo "== floorplan image of 3_5_place_dp"
	@IMAGE_STAGE=3_5_place_dp QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit \
	  flow/floorplan_image.tcl > $(FLOW)/logs/3_5_place_dp_floorplan_image.log 2>&1 \
	  || { tail -n 20 $(FLOW)/logs/3_5_place_dp_floorplan_image.log; exit 1; }
	@test -s $@ || { echo "no picture written, log in $(FLOW)/logs/3_5_place_dp_floorplan_image.log"; exit 1; }
	@echo "   picture in $@"

.PHONY: synth floorplan pdn scan_swap place_gp scan_stitch place_dp layout_image layout_image_final floorplan_image flow \
  clean-flow
synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_1_floorplan.odb
pdn: $(FLOW)/2_2_pdn.odb
scan_swap: $(FLOW)/3_1_scan_swap.odb
place_gp: $(FLOW)/3_3_place_gp.odb
scan_stitch: $(FLOW)/3_4_scan_stitch.odb
place_dp: $(FLOW)/3_5_place_dp.odb
layout_image: $(FLOW)/reports/3_5_place_dp.png
layout_image_final: $(FLOW)/reports/6_final.png
floorplan_image: $(FLOW)/reports/3_5_place_dp_floorplan.png
flow: place_dp layout_image

clean-flow:
	rm -rf $(FLOW)

# Cells and flops of each unit, from a synthesis that keeps the hierarchy
.PHONY: size-by-unit
size-by-unit: $(FLOW)/lib/.unpacked
	@mkdir -p $(BUILD)/size
	@echo "== size by unit"
	@SIZE_DIR=$(BUILD)/size $(YOSYS) -q -l $(BUILD)/size/size_by_unit.log -c scripts/size_by_unit.tcl > /dev/null \
	  || { tail -n 20 $(BUILD)/size/size_by_unit.log; exit 1; }
	@echo "   statistics in $(BUILD)/size/size_by_unit.txt"

# ---------------------------------------------------------------------------
# Flow checks
# ---------------------------------------------------------------------------

.PHONY: ci-flow check-floorplan check-floorplan-bad

# Run the flow through global placement and scan stitching, then check the constraints of each mode, the macros
# and the supplies on that database, and the floorplan and scan targets.
ci-flow: $(FLOW)/3_4_scan_stitch.odb
	@for mode in func shift; do \
	  echo "== ci checks, mode $$mode"; \
	  MODE=$$mode CHECK_DB=$(FLOW)/3_4_scan_stitch.odb $(OPENROAD) -no_init -no_splash -threads $(THREADS) \
	    -exit flow/ci_checks.tcl > $(FLOW)/logs/ci_checks_$$mode.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|  )' $(FLOW)/logs/ci_checks_$$mode.log; \
	  if [ $$status -ne 0 ]; then echo "ci checks of mode $$mode failed, log in $(FLOW)/logs/ci_checks_$$mode.log"; \
	    exit 1; fi; \
	done
	@$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(FLOW)/3_4_scan_stitch.odb

# Hold a placed database and the flow settings to the floorplan and scan targets.
FLOORPLAN_DB ?= $(FLOW)/3_5_place_dp.odb
run_floorplan_check = FLOORPLAN_DB=$(1) FLOORPLAN_CASE=$(2) \
  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'

check-floorplan: $(FLOORPLAN_DB)
	@set -o pipefail; $(call run_floorplan_check,$(FLOORPLAN_DB),)

# Show that the check fails on every bad input in tests/cases, and for the reason that the case names.
check-floorplan-bad: $(FLOORPLAN_DB)
	@for case in tests/cases/floorplan_*.tcl; do \
	  echo "== $$case, expected to fail"; \
	  expected=$$(sed -n 's/^set expected_miss *"\(.*\)"/\1/p' $$case); \
	  output=$$(set -o pipefail; $(call run_floorplan_check,$(FLOORPLAN_DB),$$case)); status=$$?; \
	  echo "$$output" | grep -E 'FAIL|passed'; \
	  if [ $$status -eq 0 ]; then echo "ERROR: the check passed $$case"; exit 1; fi; \
	  if ! echo "$$output" | grep -q "FAIL.*$$expected"; then echo "ERROR: $$case did not fail on '$$expected'"; exit 1; fi; \
	done; echo "the check failed on every bad input"

# ---------------------------------------------------------------------------
# Back end and sign-off
# ---------------------------------------------------------------------------

-include flow/backend.mk
-include scripts/signoff.mk
-include flow/eco.mk
-include flow/fix.mk
-include tests/fix_bench/fix_bench.mk
