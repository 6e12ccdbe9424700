# Paihia-PEC functional ECO 1 rules

# The patched copy of the sources comes from eco/eco1/rules.mk, which the Makefile includes first.
ECO1_OUT := $(BUILD)/eco1
ECO1_SYNTH_DIR := $(ECO1_OUT)/synth
ECO1_NETLIST := $(ECO1_SYNTH_DIR)/$(TOP).v
ECO1_CONE := $(ECO1_OUT)/cone.tcl
ECO1_REVISIONS := base narrow
ECO1_TOOL := laypnr -threads $(THREADS) -no_splash -exit
ECO1_TOOL_VERSION := $(shell laypnr -version 2>&1 | head -1)
ECO1_PROGRESS := ^(eco|load_stage|save_stage|figure):|ERROR|Error
ECO1_LEFS := $(ASAP7_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(foreach macro,$(MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
ECO1_SYNTH_STAMP := $(call stamp,$(ECO1_SYNTH_DIR)/inputs.sha256,$(RTL_FILES) $(wildcard eco/eco1/*.patch) $(SDC_FILES) \
    design.json tools/synth.tcl tools/eco1.mk,gatesyn --version)

# synthesis of the patched RTL, as the base's
$(ECO1_NETLIST): $(ECO1_SYNTH_STAMP) $(ECO1_SRC)/applied
	@echo "synthesis: $(TOP) with ECO 1"
	rm -rf $(ECO1_SYNTH_DIR)/stages
	mkdir -p $(ECO1_SYNTH_DIR)
	SYNTH_OUT=$(ECO1_SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) SYNTH_TAPS=$(TAPS) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_RTL="$(ECO1_RTL_FILES)" \
	    gatesyn --run-record $(ECO1_SYNTH_DIR)/run.json tools/synth.tcl > $(ECO1_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	grep -h "\[FLOW-040\]\|\[FLOW-042\]\|\[SDC-002\]" $(ECO1_SYNTH_DIR)/synth.log || true

# The registers that ECO 1 changes are the points where the two synthesized netlists differ.
# Exit code 1 is a proved difference. On a loaded machine the checker can stop at the first
# differences and leave the other points undecided, so the job runs up to three times until it
# lists every difference; the cones script refuses a list that is not complete.
ECO1_DIFF := $(EQ_ROOT)/eco1_synth_diff

$(ECO1_DIFF)/report.json: $(ECO1_NETLIST) $(SYNTH_NETLIST) scripts/eco_points.py
	for attempt in 1 2 3; do \
	    $(MAKE) --no-print-directory eco1-synth-diff || exit 1; \
	    python3 scripts/eco_points.py --complete $@ && exit 0; \
	    echo "equivalence: attempt $$attempt left points undecided"; \
	done; \
	exit 1

eco1-synth-diff:
	$(call narrow_eqcheck_job,eco1_synth_diff,$(SYNTH_NETLIST),$(ECO1_NETLIST))
	test "$$(cat $(ECO1_DIFF)/exit_code)" = 1

$(ECO1_CONE): $(ECO1_DIFF)/report.json scripts/eco_cone.py
	python3 scripts/eco_cone.py $(ECO1_NETLIST) $(ECO1_DIFF)/report.json $@ --lef $(ECO1_LEFS)

# $(1) revision, $(2) its final layout folder
define eco1_rules
ECO1_$(1)_DIR := $(ECO1_OUT)/$(1)
ECO1_$(1)_STAMP := $$(call stamp,$(ECO1_OUT)/stamps/$(1).sha256,flow/eco1.tcl flow/final.tcl $(LAYOUT_COMMON),echo "$(ECO1_TOOL_VERSION)")

# The start is copied once, so that the ECO and the frozen comparison read the same layout.
$(ECO1_OUT)/$(1)/start/$(TOP).odb: $(2)/$(TOP).odb
	@echo "eco: $(1) start from $(2)"
	rm -rf $(ECO1_OUT)/$(1)/start
	mkdir -p $(ECO1_OUT)/$(1)/start
	cp $(addprefix $(2)/$(TOP).,def v odb) $(LAYOUT_DIR)/3_place/scan_chains.tsv $(ECO1_OUT)/$(1)/start/

$(ECO1_OUT)/$(1)/6_eco/$(TOP).odb: $(ECO1_OUT)/$(1)/start/$(TOP).odb $(ECO1_CONE) $$(ECO1_$(1)_STAMP)
	@echo "eco: $(1) ECO 1 from flow/eco1.tcl"
	rm -rf $(ECO1_OUT)/$(1)/6_eco $(ECO1_OUT)/$(1)/final
	mkdir -p $(ECO1_OUT)/$(1)/6_eco
	@start=$$$$(date +%s); \
	THREADS=$(THREADS) LAYOUT_DIR=$(ECO1_OUT)/$(1) LAYOUT_SDC="$(LAYOUT_SDC)" LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	ECO_START=$(ECO1_OUT)/$(1)/start/$(TOP).odb ECO_CONE=$(ECO1_CONE) \
	    $(ECO1_TOOL) -log $(ECO1_OUT)/$(1)/6_eco/run.log flow/eco1.tcl 2>&1 | sed -n -E '/$(ECO1_PROGRESS)/p'; \
	test -s $(ECO1_OUT)/$(1)/6_eco/figures.txt || { tail -30 $(ECO1_OUT)/$(1)/6_eco/run.log; exit 1; }; \
	echo "eco: $(1) ECO took $$$$(( $$$$(date +%s) - start )) s" | tee $(ECO1_OUT)/$(1)/6_eco/time.txt

$(ECO1_OUT)/$(1)/final/$(TOP).odb: $(ECO1_OUT)/$(1)/6_eco/$(TOP).odb
	@echo "eco: $(1) final from flow/final.tcl"
	rm -rf $(ECO1_OUT)/$(1)/final
	mkdir -p $(ECO1_OUT)/$(1)/final
	THREADS=$(THREADS) LAYOUT_DIR=$(ECO1_OUT)/$(1) LAYOUT_SDC="$(LAYOUT_SDC)" LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	    $(ECO1_TOOL) -log $(ECO1_OUT)/$(1)/final/run.log flow/final.tcl 2>&1 | sed -n -E '/$(ECO1_PROGRESS)/p'
	test -s $(ECO1_OUT)/$(1)/final/figures.txt || { tail -30 $(ECO1_OUT)/$(1)/final/run.log; exit 1; }

$(ECO1_OUT)/$(1)/final/$(TOP).gds: $(ECO1_OUT)/$(1)/final/$(TOP).odb
	@echo "eco: $(1) GDS merge"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ASAP7_DIR)/KLayout/asap7.lyt --output $(ECO1_OUT)/$(1)/final/klayout.lyt \
	    --lef-files $(LAYOUT_LEFS) --reference-dir $(ECO1_OUT)/$(1)/final \
	    > $(ECO1_OUT)/$(1)/final/klayout_tech.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) \
	    -rd in_def=$(ECO1_OUT)/$(1)/final/$(TOP).def -rd in_files="$(LAYOUT_CELL_GDS)" \
	    -rd seal_file="" -rd out_file=$$@ -rd tech_file=$(ECO1_OUT)/$(1)/final/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_OUT)/$(1)/final/gds.log 2>&1 \
	    || { tail -20 $(ECO1_OUT)/$(1)/final/gds.log; exit 1; }
	grep -c "ERROR" $(ECO1_OUT)/$(1)/final/gds.log || true
	ls -l $$@

# Apart from the 16 registers that the change names, the ECO netlist must equal release 1.2's.
# Exit code 1 with exactly the synthesized netlists' differences passes.
$(ECO1_OUT)/$(1)/checks/unchanged.pass: $(ECO1_OUT)/$(1)/final/$(TOP).odb $(ECO1_DIFF)/report.json scripts/eco_points.py
	mkdir -p $$(@D)
	for attempt in 1 2 3; do \
	    $(MAKE) --no-print-directory eco1-unchanged-$(1) || exit 1; \
	    python3 scripts/eco_points.py --complete $(EQ_ROOT)/eco1_$(1)_unchanged/report.json && break; \
	    echo "equivalence: attempt $$$$attempt left points undecided"; \
	done
	python3 scripts/eco_points.py $(ECO1_DIFF)/report.json $(EQ_ROOT)/eco1_$(1)_unchanged | tee $$(@D)/unchanged.txt
	touch $$@

eco1-unchanged-$(1):
	$$(call narrow_eqcheck_job,eco1_$(1)_unchanged,$(ECO1_OUT)/$(1)/start/$(TOP).v,$(ECO1_OUT)/$(1)/final/$(TOP).v)
endef

$(eval $(call eco1_rules,base,$(BUILD)/layout/final))
$(eval $(call eco1_rules,narrow,$(NARROW_DIR)/final))

# The project's own checks read each ECO layout as they read the narrow one.
ECO1_CHECK_VARS = CHECK_STAGE=final SCAN_STAGE=final CHECKS_DIR=$(ECO1_OUT)/$(1)/checks \
    CHECK_DEF=$(ECO1_OUT)/$(1)/final/$(TOP).def CHECK_SPEF=$(ECO1_OUT)/$(1)/final/$(TOP).spef \
    SCAN_NETLIST=$(ECO1_OUT)/$(1)/final/$(TOP).v SCAN_CHAIN_LIST=$(ECO1_OUT)/$(1)/start/scan_chains.tsv
ECO1_OUTLINE_base :=
ECO1_OUTLINE_narrow := --width $(NARROW_WIDTH) --max-utilization $(NARROW_UTILIZATION_PCT)
ECO1_SHIFT_base := 0
ECO1_SHIFT_narrow := $(NARROW_STRIP)

# The failing case turns one NAND of the base ECO netlist into an AND, which adds a difference.
ECO1_UNCHANGED_BAD := $(ECO1_OUT)/base/checks/unchanged_bad

eco1-check-unchanged-bad: $(ECO1_OUT)/base/final/$(TOP).odb $(ECO1_DIFF)/report.json
	@echo "eco: the unchanged check must reject one NAND2x1 of the base ECO netlist turned into AND2x2"
	mkdir -p $(ECO1_UNCHANGED_BAD)
	perl -pe 'if (!$$done && s/^(\s*)NAND2x1_ASAP7_75t_L(\s)/$$1AND2x2_ASAP7_75t_L$$2/) { $$done = 1 }' \
	    $(ECO1_OUT)/base/final/$(TOP).v > $(ECO1_UNCHANGED_BAD)/$(TOP).v
	for attempt in 1 2 3; do \
	    $(MAKE) --no-print-directory eco1-unchanged-bad-job || exit 1; \
	    python3 scripts/eco_points.py --complete $(EQ_ROOT)/eco1_unchanged_bad/report.json && break; \
	    echo "equivalence: attempt $$attempt left points undecided"; \
	done
	! python3 scripts/eco_points.py $(ECO1_DIFF)/report.json $(EQ_ROOT)/eco1_unchanged_bad > $(ECO1_UNCHANGED_BAD)/check.log
	grep -h "unexpected difference" $(ECO1_UNCHANGED_BAD)/check.log | head -3

eco1-unchanged-bad-job:
	$(call narrow_eqcheck_job,eco1_unchanged_bad,$(ECO1_OUT)/base/start/$(TOP).v,$(ECO1_UNCHANGED_BAD)/$(TOP).v)

.PHONY: eco1 eco1-checks eco1-check-base eco1-check-narrow eco1-signoff-base eco1-signoff-narrow eco1-check-unchanged-bad \
    eco1-synth-diff eco1-unchanged-base eco1-unchanged-narrow eco1-unchanged-bad-job

eco1: $(foreach revision,$(ECO1_REVISIONS),$(ECO1_OUT)/$(revision)/final/$(TOP).gds)

eco1-checks: eco1-check-base eco1-check-narrow eco1-check-unchanged-bad

# the testbench file list with the patched RTL, for the four-state reset run
$(ECO1_OUT)/bench.f: $(ECO1_SRC)/applied
	sed 's#^#$(ECO1_SRC)/#' $(ECO1_SRC)/tb/bench.f > $@

# Phony targets take no pattern rule, so each revision's check is written out.
define eco1_check_rule
eco1-check-$(1): $(ECO1_OUT)/$(1)/final/$(TOP).gds $(ECO1_OUT)/$(1)/checks/unchanged.pass $(ECO1_OUT)/bench.f
	$$(MAKE) -k check-vt check-clock check-outline check-scan check-reset-x check-pins \
	    $$(call ECO1_CHECK_VARS,$(1)) OUTLINE_ARGS="$$(ECO1_OUTLINE_$(1))" PIN_SHIFT=$$(ECO1_SHIFT_$(1)) \
	    RESET_X_BENCH_F=$(ECO1_OUT)/bench.f RESET_X_ARGS=+cases=$(ECO1_SRC)/tests/cases
endef

$(foreach revision,$(ECO1_REVISIONS),$(eval $(call eco1_check_rule,$(revision))))

eco1-signoff-base: $(ECO1_OUT)/base/final/$(TOP).gds
	signoff run signoff/$(TOP)_eco1.toml --out $(ECO1_OUT)/base/signoff -j $(THREADS)

eco1-signoff-narrow: $(ECO1_OUT)/narrow/final/$(TOP).gds
	signoff run signoff/$(TOP)_narrow_eco1.toml --out $(ECO1_OUT)/narrow/signoff -j $(THREADS)
