# Back end: clock tree, routing, finishing, GDS and views

PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VIEW_CORNERS := SS TT FF
VIEWS := $(FLOW)/views

GDS_INPUTS := $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(FLOW)/.cts.sum: $(FLOW)/3_5_place_dp.odb flow/cts.tcl flow/clock_tree.tcl flow/scan_reorder.tcl constraints/func.sdc $(OR_SETUP)
$(FLOW)/.route_global.sum: $(FLOW)/4_1_cts.odb flow/route_global.tcl flow/clock_tree.tcl flow/clock_balance.tcl constraints/func.sdc $(OR_SETUP)
$(FLOW)/.route_detail.sum: $(FLOW)/5_1_grt.odb flow/route_detail.tcl flow/router.tcl $(OR_SETUP)
$(FLOW)/.route_eco.sum: $(FLOW)/5_2_route.odb flow/route_eco.tcl flow/router.tcl flow/eco_route.tcl flow/extract.tcl \
  flow/clock_tree.tcl flow/clock_balance.tcl constraints/func.sdc \
  $(OR_SETUP)
$(FLOW)/.finish.sum: $(FLOW)/5_3_eco.odb flow/finish.tcl flow/clock_tree.tcl constraints/func.sdc $(OR_SETUP)
$(FLOW)/.gds.sum: $(FLOW)/6_final.def flow/gds.py $(GDS_INPUTS)
$(FLOW)/.views.sum: $(FLOW)/6_final.odb $(FLOW)/6_final.v flow/views.tcl flow/views_sdc.tcl constraints/func.sdc $(OR_SETUP)

$(FLOW)/4_1_cts.odb: $(FLOW)/.cts.sum
	$(call openroad_stage,cts,4_1_cts)
$(FLOW)/5_1_grt.odb: $(FLOW)/.route_global.sum
	$(call openroad_stage,route_global,5_1_grt)
$(FLOW)/5_2_route.odb: $(FLOW)/.route_detail.sum
	$(call openroad_stage,route_detail,5_2_route)
# The repair stage extracts the routed layout before and after its repair in OpenROAD sessions of its own
# (logs 5_3_eco_extract_routed and 5_3_eco_extract), since extraction drops the router's patches from the database
# in memory.
$(FLOW)/5_3_eco.odb: $(FLOW)/.route_eco.sum
	$(call openroad_stage,route_eco,5_3_eco)

# The finishing step writes the filled database, the final database, its DEF and its netlist together.
$(FLOW)/6_1_fill.odb $(FLOW)/6_final.odb $(FLOW)/6_final.def $(FLOW)/6_final.v &: $(FLOW)/.finish.sum
	$(call openroad_stage,finish,6_final)

$(FLOW)/6_final.gds: $(FLOW)/.gds.sum
	@echo "== 6_final.gds"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py --def $(FLOW)/6_final.def --top adrastea_sre --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(filter %.lef,$(GDS_INPUTS)) --gds $(filter %.gds,$(GDS_INPUTS)) --allow-empty 'fake.*' \
	  --out $@ > $(FLOW)/logs/6_gds.log 2>&1 \
	  || { rm -f $@; tail -n 40 $(FLOW)/logs/6_gds.log; echo "6_final.gds failed, log in $(FLOW)/logs/6_gds.log"; exit 1; }; \
	echo "   6_final.gds done in $$(( $$(date +%s) - start )) s"

# One OpenROAD session for each corner, since a session with several corners gives the fast model the slow
# corner's clock-to-output. The netlist is copied with its old date, so every view is touched at the end,
# or make would build the views again on every call. The constraints come last, from a session with every corner, so
# that their reference pin is the register nearest the mean clock arrival at each.
VIEW_FILES := $(VIEWS)/adrastea_sre.lef $(VIEWS)/adrastea_sre.v $(VIEWS)/adrastea_sre.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/adrastea_sre_$(corner).lib $(VIEWS)/adrastea_sre_$(corner).spef)
$(VIEW_FILES) &: $(FLOW)/.views.sum
	@mkdir -p $(VIEWS)
	@for corner in $(VIEW_CORNERS); do \
	  echo "== 6_views_$$corner"; start=$$(date +%s); \
	  VIEW_CORNER=$$corner $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views.tcl \
	    > $(FLOW)/logs/6_views_$$corner.log 2>&1 \
	    || { tail -n 40 $(FLOW)/logs/6_views_$$corner.log; echo "6_views_$$corner failed, log in $(FLOW)/logs/6_views_$$corner.log"; exit 1; }; \
	  echo "   6_views_$$corner done in $$(( $$(date +%s) - start )) s"; \
	done
	@echo "== 6_views_sdc"; start=$$(date +%s); \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views_sdc.tcl > $(FLOW)/logs/6_views_sdc.log 2>&1 \
	  || { tail -n 40 $(FLOW)/logs/6_views_sdc.log; echo "6_views_sdc failed, log in $(FLOW)/logs/6_views_sdc.log"; exit 1; }; \
	echo "   6_views_sdc done in $$(( $$(date +%s) - start )) s"
	@touch $(VIEW_FILES)

.PHONY: cts route_global route_detail route_eco finish gds views final
cts: $(FLOW)/4_1_cts.odb
route_global: $(FLOW)/5_1_grt.odb
route_detail: $(FLOW)/5_2_route.odb
route_eco: $(FLOW)/5_3_eco.odb
finish: $(FLOW)/6_final.odb
gds: $(FLOW)/6_final.gds
views: $(VIEW_FILES)
final: gds views
