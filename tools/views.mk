# Paihia-PEC hand-off views

VIEWS_DIR := $(BUILD)/views
VIEWS_SCRATCH := $(BUILD)/views_scratch
VIEWS_TOOL := laypnr -threads $(THREADS) -no_splash -exit
VIEW_CORNERS := slow fast
VIEW_MODES := func func_1100mhz shift
VIEW_COPIES := gds odb def v spef
VIEW_LAYOUT_FILES := odb def v sdc spef gds
VIEW_SIGNOFF_REPORT := $(BUILD)/signoff_full/report.json
VIEW_PROGRESS := ^(views|readback):|ERROR|Error
VIEW_LOG_FAULTS := ERROR|Error|FAIL|Warning: There (is|are) [0-9]+|STA-[0-9]+\].*(not found|does nothing)

BASE_LAYOUT_FINAL := $(BUILD)/layout/final
NARROW_LAYOUT_FINAL := $(or $(NARROW_DIR),$(BUILD)/narrow)/final

# The views follow the content of the routed layout, not its dates, so that a layout stamp that
# only moved does not send make back through place and route. A layout that is missing is built.
view_goals := $(filter views views-base views-narrow $(VIEWS_DIR)/%,$(MAKECMDGOALS))

# $(1) revision, $(2) final layout folder
define view_rules
$(1)_LAYOUT := $(foreach ext,$(VIEW_LAYOUT_FILES),$(2)/$(TOP).$(ext))
$(1)_STAMP := $(if $(view_goals),$$(call stamp,$(VIEWS_SCRATCH)/$(1)/layout.sha256,$$($(1)_LAYOUT),true))
$(1)_MISSING := $$(if $$(wildcard $(2)/$(TOP).gds),,$(2)/$(TOP).gds)
$(1)_TARGETS := $(foreach ext,$(VIEW_COPIES),$(VIEWS_DIR)/$(1)/$(TOP).$(ext)) \
    $(VIEWS_DIR)/$(1)/$(TOP).lef \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(TOP)_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(1)/$(TOP)_$(mode).sdc) \
    $(VIEWS_DIR)/$(1)/pins.csv \
    $(VIEWS_SCRATCH)/$(1)/readback.pass \
    $(VIEWS_DIR)/$(1)/compare.txt

# copies of the layout
$(foreach ext,$(VIEW_COPIES),$(VIEWS_DIR)/$(1)/$(TOP).$(ext)) &: $$($(1)_STAMP) $$($(1)_MISSING)
	@for file in $$($(1)_LAYOUT); do \
	    test -s $$$$file || { echo "views: $$$$file is missing, so $(1) has no views"; exit 1; }; \
	done
	@echo "views: $(1), layout from $(2)"
	mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_SCRATCH)/$(1)
	$(foreach ext,$(VIEW_COPIES),cp $(2)/$(TOP).$(ext) $(VIEWS_DIR)/$(1)/$(TOP).$(ext);)

# constraints of each mode
$(VIEWS_DIR)/$(1)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc $(SDC_FILES) scripts/handoff_sdc.py $$($(1)_STAMP) $$($(1)_MISSING)
	@mkdir -p $$(@D)
	python3 scripts/handoff_sdc.py $$< --layout-sdc $(2)/$(TOP).sdc -o $$@

# The models come from the functional constraints without set_driving_cell, because the model
# writer counts the clock port's driver into every arc.
$(VIEWS_SCRATCH)/$(1)/$(TOP)_func_model.sdc: $(FUNC_SDC) $(SDC_FILES) scripts/handoff_sdc.py $$($(1)_STAMP) $$($(1)_MISSING)
	@mkdir -p $$(@D)
	python3 scripts/handoff_sdc.py $(FUNC_SDC) --layout-sdc $(2)/$(TOP).sdc --no-driving-cell -o $$@

# abstract
$(VIEWS_DIR)/$(1)/$(TOP).lef: $(VIEWS_DIR)/$(1)/$(TOP).odb flow/abstract.tcl flow/settings.tcl
	@echo "views: $(1) abstract"
	THREADS=$(THREADS) VIEW_DB=$$< VIEW_LEF=$$@ \
	    $(VIEWS_TOOL) -log $(VIEWS_SCRATCH)/$(1)/abstract.log flow/abstract.tcl 2>&1 | sed -n -E '/$(VIEW_PROGRESS)/p'
	test -s $$@

# Each corner's model comes from a session of its own, with that corner's libraries alone.
$(VIEWS_DIR)/$(1)/$(TOP)_%.lib $(VIEWS_SCRATCH)/$(1)/ports_%.tsv: $(VIEWS_DIR)/$(1)/$(TOP).odb $(VIEWS_DIR)/$(1)/$(TOP).spef \
        $(VIEWS_SCRATCH)/$(1)/$(TOP)_func_model.sdc flow/views.tcl flow/settings.tcl
	@echo "views: $(1) timing model, $$* corner"
	THREADS=$(THREADS) VIEW_CORNER=$$* VIEW_LIBRARY=$(1)_$$* VIEW_DB=$(VIEWS_DIR)/$(1)/$(TOP).odb \
	VIEW_SDC=$(VIEWS_SCRATCH)/$(1)/$(TOP)_func_model.sdc VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(TOP).spef \
	VIEW_LIBERTY=$(VIEWS_DIR)/$(1)/$(TOP)_$$*.lib VIEW_PORTS=$(VIEWS_SCRATCH)/$(1)/ports_$$*.tsv \
	    $(VIEWS_TOOL) -log $(VIEWS_SCRATCH)/$(1)/model_$$*.log flow/views.tcl 2>&1 | sed -n -E '/$(VIEW_PROGRESS)/p'
	test -s $(VIEWS_DIR)/$(1)/$(TOP)_$$*.lib
	test -s $(VIEWS_SCRATCH)/$(1)/ports_$$*.tsv

# pin table
$(VIEWS_DIR)/$(1)/pins.csv: $(VIEWS_DIR)/$(1)/$(TOP).def scripts/pin_table.py
	python3 scripts/pin_table.py $$< -o $$@

# every view read back, one session a mode
$(VIEWS_SCRATCH)/$(1)/readback.pass: $$(filter-out %/pins.csv %/compare.txt %/readback.pass,$$($(1)_TARGETS)) \
        flow/views_readback.tcl flow/settings.tcl
	rm -f $$@
	for mode in $(VIEW_MODES); do \
	    log=$(VIEWS_SCRATCH)/$(1)/readback_$$$$mode.log; \
	    THREADS=$(THREADS) VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_MODE=$$$$mode \
	        $(VIEWS_TOOL) flow/views_readback.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	    grep -h "^readback:" $$$$log; \
	    if grep -E "$(VIEW_LOG_FAULTS)" $$$$log; then echo "readback: $(1) $$$$mode views read with faults"; exit 1; fi; \
	done
	touch $$@

# models against flat timing
$(VIEWS_DIR)/$(1)/compare.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(TOP)_$(corner).lib $(VIEWS_SCRATCH)/$(1)/ports_$(corner).tsv) \
        $(VIEWS_SCRATCH)/$(1)/$(TOP)_func_model.sdc scripts/compare_views.py
	python3 scripts/compare_views.py --revision $(1) \
	    $(foreach corner,$(VIEW_CORNERS),--model $(corner)=$(VIEWS_DIR)/$(1)/$(TOP)_$(corner).lib) \
	    $(foreach corner,$(VIEW_CORNERS),--flat $(corner)=$(VIEWS_SCRATCH)/$(1)/ports_$(corner).tsv) \
	    --sdc $(VIEWS_SCRATCH)/$(1)/$(TOP)_func_model.sdc \
	    --signoff $(VIEW_SIGNOFF_REPORT) --def $(VIEWS_DIR)/$(1)/$(TOP).def -o $$@
	cat $$@
endef

$(eval $(call view_rules,$(TOP),$(BASE_LAYOUT_FINAL)))
$(eval $(call view_rules,$(TOP)_narrow,$(NARROW_LAYOUT_FINAL)))

.PHONY: views views-base views-narrow

views: views-base views-narrow

views-base: $($(TOP)_TARGETS)

views-narrow: $($(TOP)_narrow_TARGETS)
