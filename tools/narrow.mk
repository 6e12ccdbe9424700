# Paihia-PEC narrow revision rules

# folders, configuration and settings
NARROW_DIR := $(BUILD)/narrow
NARROW_BASE_DIR ?= $(BUILD)/layout
NARROW_START := $(NARROW_DIR)/base
NARROW_CONFIG := signoff/$(TOP)_narrow.toml
NARROW_SETTINGS := flow/narrow_settings.tcl
NARROW_COMMON := $(LAYOUT_COMMON) $(NARROW_SETTINGS) tools/narrow.mk
NARROW_TOOL := laypnr -threads $(THREADS) -no_splash -exit
NARROW_TOOL_VERSION := $(shell laypnr -version 2>&1 | head -1)
NARROW_PROGRESS := ^(narrow|load_stage|save_stage|figure):|ERROR|Error
narrow_setting = $(shell printf 'source flow/settings.tcl\nsource $(NARROW_SETTINGS)\nputs [format %%g [expr {%s}]]\n' '$(1)' | tclsh)
NARROW_WIDTH := $(call narrow_setting,$$NARROW_DIE_WIDTH)
NARROW_UTILIZATION_PCT := $(call narrow_setting,100 * $$NARROW_UTILIZATION_MAX)
NARROW_STRIP := $(call narrow_setting,$$DIE_WIDTH - $$NARROW_DIE_WIDTH)

narrow_db = $(NARROW_DIR)/$(1)/$(TOP).odb

# Stages follow the content of their scripts and settings, and the tool's version.
# $(1) stage folder, $(2) its script
narrow_stamp = $(call stamp,$(NARROW_DIR)/stamps/$(1).sha256,$(2) $(NARROW_COMMON),echo "$(NARROW_TOOL_VERSION)")
NARROW_OUTLINE_STAMP := $(call narrow_stamp,1_outline,flow/narrow.tcl)
NARROW_ROUTE_STAMP := $(call narrow_stamp,5_route,flow/narrow_route.tcl)
NARROW_ECO_STAMP := $(call narrow_stamp,6_eco,flow/narrow_eco.tcl)
NARROW_FINAL_STAMP := $(call narrow_stamp,final,flow/final.tcl)

# $(1) stage folder, $(2) script in flow/
define narrow_stage
	@echo "narrow: $(1) from flow/$(2).tcl"
	rm -rf $(NARROW_DIR)/$(1)
	@mkdir -p $(NARROW_DIR)/$(1)
	@start=$$(date +%s); \
	THREADS=$(THREADS) LAYOUT_DIR=$(NARROW_DIR) LAYOUT_SDC="$(LAYOUT_SDC)" LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	NARROW_BASE=$(NARROW_START)/$(TOP).odb \
	    $(NARROW_TOOL) -log $(NARROW_DIR)/$(1)/run.log flow/$(2).tcl 2>&1 \
	    | sed -n -E '/$(NARROW_PROGRESS)/p'; \
	test -s $(NARROW_DIR)/$(1)/figures.txt || { tail -30 $(NARROW_DIR)/$(1)/run.log; exit 1; }; \
	echo "narrow: $(1) took $$(( $$(date +%s) - start )) s" | tee $(NARROW_DIR)/$(1)/time.txt
endef

# The base's views are copied once, so that the ECO, the frozen comparison and the equivalence
# all start from the same layout even after the base is built again.
$(call narrow_db,base): $(NARROW_BASE_DIR)/final/$(TOP).odb
	@echo "narrow: base layout from $(NARROW_BASE_DIR)"
	rm -rf $(NARROW_START)
	mkdir -p $(NARROW_START)
	cp $(addprefix $(NARROW_BASE_DIR)/final/$(TOP).,def v odb) $(addprefix $(NARROW_BASE_DIR)/3_place/,scan_chains.tsv spares.tsv) \
	    $(NARROW_START)/

$(call narrow_db,1_outline): $(call narrow_db,base) $(NARROW_OUTLINE_STAMP)
	$(call narrow_stage,1_outline,narrow)

$(call narrow_db,5_route): $(call narrow_db,1_outline) $(NARROW_ROUTE_STAMP)
	$(call narrow_stage,5_route,narrow_route)

$(call narrow_db,6_eco): $(call narrow_db,5_route) $(NARROW_ECO_STAMP)
	$(call narrow_stage,6_eco,narrow_eco)

$(call narrow_db,final): $(call narrow_db,6_eco) $(NARROW_FINAL_STAMP)
	$(call narrow_stage,final,final)

# GDS, merged as the base's
NARROW_GDS := $(NARROW_DIR)/final/$(TOP).gds

$(NARROW_GDS): $(call narrow_db,final)
	@echo "narrow: GDS merge"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ASAP7_DIR)/KLayout/asap7.lyt --output $(NARROW_DIR)/final/klayout.lyt \
	    --lef-files $(LAYOUT_LEFS) --reference-dir $(NARROW_DIR)/final \
	    > $(NARROW_DIR)/final/klayout_tech.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) \
	    -rd in_def=$(NARROW_DIR)/final/$(TOP).def -rd in_files="$(LAYOUT_CELL_GDS)" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(NARROW_DIR)/final/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(NARROW_DIR)/final/gds.log 2>&1 \
	    || { tail -20 $(NARROW_DIR)/final/gds.log; exit 1; }
	grep -c "ERROR" $(NARROW_DIR)/final/gds.log || true
	ls -l $@

# picture of the final layout
$(NARROW_DIR)/final/$(TOP).png: $(call narrow_db,final) flow/picture.tcl
	@echo "narrow: picture"
	PICTURE_DEF=$(NARROW_DIR)/final/$(TOP).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -gui flow/picture.tcl > $(NARROW_DIR)/final/picture.log 2>&1 \
	    || { tail -20 $(NARROW_DIR)/final/picture.log; exit 1; }
	ls -l $@

# equivalence of the narrow netlist with the base's, scan chains included
# Both are gate-level netlists with the same registers, so they are compared register by register
# from power-up, and scan_en stays free.
# $(1) job name, $(2) the base's netlist, $(3) the netlist to prove
define narrow_eqcheck_job
	@echo "equivalence: $(1) netlist against the base's"
	rm -rf $(EQ_ROOT)/$(1) && mkdir -p $(EQ_ROOT)/$(1)/inputs
	cp $(2) $(EQ_ROOT)/$(1)/inputs/base.v
	cp $(3) $(EQ_ROOT)/$(1)/inputs/$(TOP).v
	{ echo "input_paths: ['inputs/base.v', 'inputs/$(TOP).v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(EQ_LIBS))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET)"; \
	  echo "max_reported_differences: 1000"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_ROOT)/$(1)/job.yaml
	cd $(EQ_ROOT)/$(1) && { eqcheck --config job.yaml > eqcheck.out 2>&1 && echo 0 > exit_code || echo $$? > exit_code; }
	grep -h "Verdict" $(EQ_ROOT)/$(1)/eqcheck.out || tail -5 $(EQ_ROOT)/$(1)/eqcheck.out
endef

NARROW_EQ_PASS := $(BUILD)/eqcheck/narrow.pass

$(NARROW_EQ_PASS): $(call narrow_db,final)
	$(call narrow_eqcheck_job,narrow,$(NARROW_START)/$(TOP).v,$(NARROW_DIR)/final/$(TOP).v)
	test "$$(cat $(EQ_ROOT)/narrow/exit_code)" = 0
	touch $@

# The failing case turns one NAND of the narrow netlist into an AND. Exit code 1 is a proved difference.
NARROW_EQ_BAD := $(NARROW_DIR)/checks/equivalence_bad/$(TOP).v

narrow-equivalence-bad: $(call narrow_db,final)
	@echo "equivalence: the narrow job must reject one NAND2x1 turned into AND2x2"
	mkdir -p $(dir $(NARROW_EQ_BAD))
	perl -pe 'if (!$$done && s/^(\s*)NAND2x1_ASAP7_75t_L(\s)/$$1AND2x2_ASAP7_75t_L$$2/) { $$done = 1 }' \
	    $(NARROW_DIR)/final/$(TOP).v > $(NARROW_EQ_BAD)
	$(call narrow_eqcheck_job,narrow_bad,$(NARROW_START)/$(TOP).v,$(NARROW_EQ_BAD))
	test "$$(cat $(EQ_ROOT)/narrow_bad/exit_code)" = 1

# The project's own checks read the narrow layout through their file variables, each writing under
# the narrow folder. LAYOUT_DIR stays the base's, since the base's stage rules would otherwise
# claim the narrow stages' files.
NARROW_PINS_BAD := tests/cases/narrow_pins_bad
NARROW_CHECK_VARS := CHECK_STAGE=final SCAN_STAGE=final CHECKS_DIR=$(NARROW_DIR)/checks \
    CHECK_DEF=$(NARROW_DIR)/final/$(TOP).def CHECK_SPEF=$(NARROW_DIR)/final/$(TOP).spef \
    SCAN_NETLIST=$(NARROW_DIR)/final/$(TOP).v SCAN_CHAIN_LIST=$(NARROW_START)/scan_chains.tsv \
    OUTLINE_ARGS="--width $(NARROW_WIDTH) --max-utilization $(NARROW_UTILIZATION_PCT)"

.PHONY: narrow narrow-picture narrow-equivalence narrow-equivalence-bad \
    narrow-checks narrow-checks-bad narrow-check-pins narrow-check-pins-bad narrow-check-outline-bad \
    narrow-signoff ci-narrow-early

narrow: $(NARROW_GDS)

narrow-picture: $(NARROW_DIR)/final/$(TOP).png

narrow-equivalence: $(NARROW_EQ_PASS)

narrow-checks: $(NARROW_GDS)
	$(MAKE) -k check-vt check-clock check-outline check-scan check-reset-x check-pins $(NARROW_CHECK_VARS) PIN_SHIFT=$(NARROW_STRIP)
	$(MAKE) narrow-check-pins narrow-check-spares

narrow-checks-bad: narrow-check-pins-bad narrow-check-outline-bad

# east pins moved by the strip, every other pin as in the base
narrow-check-pins: $(call narrow_db,final)
	python3 scripts/check_pins_moved.py $(NARROW_START)/$(TOP).def $(NARROW_DIR)/final/$(TOP).def

narrow-check-pins-bad:
	@echo "narrow: the pin check must reject $(NARROW_PINS_BAD)/narrow.def"
	! python3 scripts/check_pins_moved.py $(NARROW_PINS_BAD)/base.def $(NARROW_PINS_BAD)/narrow.def

# The base's outline is a bad narrow outline, so the width bound must reject it.
narrow-check-outline-bad: $(call narrow_db,base)
	@echo "narrow: the outline check must reject the base's $(NARROW_START)/$(TOP).def at $(NARROW_WIDTH) um"
	mkdir -p $(NARROW_DIR)/checks
	! python3 scripts/check_outline.py $(NARROW_START)/$(TOP).def --width $(NARROW_WIDTH) \
	    > $(NARROW_DIR)/checks/outline_bad.log
	grep -h "FAIL die width" $(NARROW_DIR)/checks/outline_bad.log

# The own checks run even where sign-off fails, so that one run reports both.
narrow-signoff: $(NARROW_GDS)
	status=0; \
	signoff run $(NARROW_CONFIG) --out $(NARROW_DIR)/signoff -j $(THREADS) || status=1; \
	$(MAKE) narrow-checks || status=1; \
	exit $$status

# CI places no narrow layout, so its early sign-off reads the base's placed netlist, which the narrow
# revision keeps, and judges no taps. It is the first netlist with the scan chains stitched, so the
# functional exception on the chain outputs has paths to name.
ci-narrow-early: $(PLACED_NETLIST)
	@echo "ci: early sign-off of the narrow revision"
	signoff run $(NARROW_CONFIG) --early $(PLACED_NETLIST) --out $(CI_DIR)/narrow_early -j $(THREADS)
