# Paihia-PEC layout rules

LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(FLOW_SDC)
LAYOUT_THREADS := $(THREADS)
LAYOUT_TOOL := laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT_COMMON := flow/setup.tcl flow/settings.tcl tools/layout.mk $(LAYOUT_HOOKS)
LAYOUT_PROGRESS := ^(floorplan|macros|scan|pdn|place|spares|cts|route|eco|final|load_stage|save_stage|figure):|ERROR|Error

stage_db = $(LAYOUT_DIR)/$(1)/$(TOP).odb

# $(1) stage folder, $(2) script in flow/
define layout_stage
	@echo "layout: $(1) from flow/$(2).tcl"
	@mkdir -p $(LAYOUT_DIR)/$(1)
	@start=$$(date +%s); \
	THREADS=$(LAYOUT_THREADS) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC="$(LAYOUT_SDC)" LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	    $(LAYOUT_TOOL) -log $(LAYOUT_DIR)/$(1)/run.log flow/$(2).tcl 2>&1 \
	    | sed -n -E '/$(LAYOUT_PROGRESS)/p'; \
	test -s $(LAYOUT_DIR)/$(1)/figures.txt || { tail -30 $(LAYOUT_DIR)/$(1)/run.log; exit 1; }; \
	echo "layout: $(1) took $$(( $$(date +%s) - start )) s" | tee $(LAYOUT_DIR)/$(1)/time.txt
endef

$(call stage_db,1_floorplan): flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pin_places.csv flow/scan.tcl \
        $(LAYOUT_COMMON) $(LAYOUT_NETLIST) $(SDC_FILES) $(wildcard rtl/*.sv)
	rm -rf $(LAYOUT_DIR)/1_floorplan
	$(call layout_stage,1_floorplan,floorplan)

$(call stage_db,2_pdn): $(call stage_db,1_floorplan) flow/pdn.tcl $(LAYOUT_COMMON)
	rm -rf $(LAYOUT_DIR)/2_pdn
	$(call layout_stage,2_pdn,pdn)

$(call stage_db,3_place): $(call stage_db,2_pdn) flow/place.tcl flow/spares.tcl flow/scan.tcl $(LAYOUT_COMMON)
	rm -rf $(LAYOUT_DIR)/3_place
	$(call layout_stage,3_place,place)

$(PLACED_DEF) $(PLACED_NETLIST): $(call stage_db,3_place)

$(call stage_db,4_cts): $(call stage_db,3_place) flow/cts.tcl $(LAYOUT_COMMON)
	rm -rf $(LAYOUT_DIR)/4_cts
	$(call layout_stage,4_cts,cts)

$(call stage_db,5_route): $(call stage_db,4_cts) flow/route.tcl $(LAYOUT_COMMON)
	rm -rf $(LAYOUT_DIR)/5_route
	$(call layout_stage,5_route,route)

$(call stage_db,6_eco): $(call stage_db,5_route) flow/eco.tcl $(LAYOUT_COMMON)
	rm -rf $(LAYOUT_DIR)/6_eco
	$(call layout_stage,6_eco,eco)

$(call stage_db,final): $(call stage_db,6_eco) flow/final.tcl $(LAYOUT_COMMON)
	rm -rf $(LAYOUT_DIR)/final
	$(call layout_stage,final,final)

# GDS: the standard cells' layouts under the final DEF; the fakeram views have none.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
LAYOUT_GDS := $(LAYOUT_DIR)/final/$(TOP).gds
LAYOUT_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L SL R,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
LAYOUT_CELL_GDS := $(foreach vt,L SL R,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LAYOUT_GDS): $(call stage_db,final)
	@echo "layout: GDS merge"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ASAP7_DIR)/KLayout/asap7.lyt --output $(LAYOUT_DIR)/final/klayout.lyt \
	    --lef-files $(LAYOUT_LEFS) --reference-dir $(LAYOUT_DIR)/final \
	    > $(LAYOUT_DIR)/final/klayout_tech.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) \
	    -rd in_def=$(LAYOUT_DIR)/final/$(TOP).def -rd in_files="$(LAYOUT_CELL_GDS)" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(LAYOUT_DIR)/final/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_DIR)/final/gds.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/final/gds.log; exit 1; }
	grep -c "ERROR" $(LAYOUT_DIR)/final/gds.log || true
	ls -l $@

# pictures of a stage's DEF
$(LAYOUT_DIR)/%/$(TOP).png: $(LAYOUT_DIR)/%/$(TOP).odb flow/picture.tcl
	@echo "layout: picture of $*"
	PICTURE_DEF=$(LAYOUT_DIR)/$*/$(TOP).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -gui flow/picture.tcl > $(LAYOUT_DIR)/$*/picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/$*/picture.log; exit 1; }
	ls -l $@

# floorplan and scan targets on the placed design, and the check's own failing case
FLOORPLAN_BAD := tests/cases/floorplan_bad

.PHONY: place route gds layout-cts layout-picture layout-check layout-check-bad

place: $(call stage_db,3_place)

layout-cts: $(call stage_db,4_cts)

route: $(call stage_db,6_eco)

gds: $(LAYOUT_GDS)

layout-picture: $(LAYOUT_DIR)/3_place/$(TOP).png

layout-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF) --chains $(LAYOUT_DIR)/3_place/scan_chains.tsv --pending signoff/pending

layout-check-bad:
	@echo "layout: the floorplan check must reject $(FLOORPLAN_BAD)"
	! python3 scripts/check_floorplan.py $(FLOORPLAN_BAD)/pec_engine.def

# The utilization band must reject the current design placed on an outline that is too small
# (release 1.0's width) and on one that is padded. Each is laid out to placement in a folder of
# its own with the width overridden, and must fail on utilization.
OUTLINE_BAD_WIDTHS := 196.0 205.2
OUTLINE_BAD_DIR := $(BUILD)/layout_outline_bad

.PHONY: layout-check-outline-bad
layout-check-outline-bad:
	@for width in $(OUTLINE_BAD_WIDTHS); do \
	    dir=$(OUTLINE_BAD_DIR)/$$width; \
	    echo "layout: the floorplan check must reject a die $$width um wide on utilization"; \
	    LAYOUT_DIE_WIDTH=$$width $(MAKE) --no-print-directory LAYOUT_DIR=$$dir $$dir/3_place/$(TOP).odb || exit 1; \
	    LAYOUT_DIE_WIDTH=$$width python3 scripts/check_floorplan.py $$dir/3_place/$(TOP).def > $$dir/check.log || true; \
	    grep -E '^(FAIL|PASS) (utilization|die width)' $$dir/check.log; \
	    grep -q '^FAIL utilization' $$dir/check.log || { echo "layout: utilization passed at $$width um"; exit 1; }; \
	done

# Failing and near-failing endpoints of the placed base at the 1.1 GHz grade, sorted by path class
ENDPOINT_SLACK_MAX ?= 45
.PHONY: timing-classes
timing-classes: $(call stage_db,3_place)
	@echo "layout: endpoints of the placed base at or below $(ENDPOINT_SLACK_MAX) ps, 1.1 GHz grade"
	THREADS=$(LAYOUT_THREADS) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_SDC=$(FAST_FUNC_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	ENDPOINT_STAGE=3_place ENDPOINT_SLACK_MAX=$(ENDPOINT_SLACK_MAX) ENDPOINT_OUT=$(LAYOUT_DIR)/3_place/endpoints.tsv \
	    $(LAYOUT_TOOL) -log $(LAYOUT_DIR)/3_place/endpoints.log scripts/failing_endpoints.tcl > /dev/null
	python3 scripts/path_classes.py $(LAYOUT_DIR)/3_place/endpoints.tsv | tee $(LAYOUT_DIR)/3_place/path_classes.txt
