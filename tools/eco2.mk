# Paihia-PEC metal-only ECO 2 rules

# The patched copy of the sources comes from eco/eco2/rules.mk, which the Makefile includes first.
ECO2_OUT := $(BUILD)/eco2
ECO2_MAP := eco/eco2/spare_map.csv
ECO2_SYNTH_DIR := $(ECO2_OUT)/synth
ECO2_NETLIST := $(ECO2_SYNTH_DIR)/$(TOP).v
ECO2_REVISIONS := base narrow
ECO2_TOOL := laypnr -threads $(THREADS) -no_splash -exit
ECO2_TOOL_VERSION := $(shell laypnr -version 2>&1 | head -1)
ECO2_PROGRESS := ^(eco|load_stage|save_stage|figure|splice):|ERROR|Error
ECO2_SYNTH_STAMP := $(call stamp,$(ECO2_SYNTH_DIR)/inputs.sha256,$(RTL_FILES) $(wildcard eco/eco2/*.patch) $(SDC_FILES) \
    design.json tools/synth.tcl tools/eco2.mk,gatesyn --version)

# M1 to M5 and their cuts carry the change. Every layer from V5 up must keep each shape.
ECO2_HELD_LAYERS := V5 M6 V6 M7 V7 M8 V8 M9

# synthesis of the patched RTL, as the base's
$(ECO2_NETLIST): $(ECO2_SYNTH_STAMP) $(ECO2_APPLIED)
	@echo "synthesis: $(TOP) with ECO 2"
	rm -rf $(ECO2_SYNTH_DIR)/stages
	mkdir -p $(ECO2_SYNTH_DIR)
	SYNTH_OUT=$(ECO2_SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) SYNTH_TAPS=$(TAPS) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_RTL="$(ECO2_RTL_FILES)" \
	    gatesyn --run-record $(ECO2_SYNTH_DIR)/run.json tools/synth.tcl > $(ECO2_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	grep -h "\[FLOW-040\]\|\[FLOW-042\]\|\[SDC-002\]" $(ECO2_SYNTH_DIR)/synth.log || true

# The registers that ECO 2 changes are the points where the two synthesized netlists differ.
# Exit code 1 is a proved difference. On a loaded machine the checker can stop at the first
# differences and leave the other points undecided, so the job runs up to three times until it
# lists every difference.
ECO2_DIFF := $(EQ_ROOT)/eco2_synth_diff

$(ECO2_DIFF)/report.json: $(ECO2_NETLIST) $(SYNTH_NETLIST) scripts/eco_points.py
	for attempt in 1 2 3; do \
	    $(MAKE) --no-print-directory eco2-synth-diff || exit 1; \
	    python3 scripts/eco_points.py --complete $@ && exit 0; \
	    echo "equivalence: attempt $$attempt left points undecided"; \
	done; \
	exit 1

eco2-synth-diff:
	$(call narrow_eqcheck_job,eco2_synth_diff,$(SYNTH_NETLIST),$(ECO2_NETLIST))
	test "$$(cat $(ECO2_DIFF)/exit_code)" = 1

# $(1) revision, $(2) its final layout folder, $(3) its placement folder for the spare plan and chains
define eco2_rules
ECO2_$(1)_DIR := $(ECO2_OUT)/$(1)
ECO2_$(1)_STAMP := $$(call stamp,$(ECO2_OUT)/stamps/$(1).sha256,$(ECO2_MAP) flow/eco2.tcl flow/eco2_final.tcl \
    scripts/def_splice.py $(LAYOUT_COMMON),echo "$(ECO2_TOOL_VERSION)")

# The start is copied once, so that the ECO and the frozen comparison read the same layout.
$(ECO2_OUT)/$(1)/start/$(TOP).def: $(2)/$(TOP).gds
	@echo "eco2: $(1) start from $(2)"
	rm -rf $(ECO2_OUT)/$(1)/start
	mkdir -p $(ECO2_OUT)/$(1)/start
	cp $(addprefix $(2)/$(TOP).,def v odb gds) $(3)/scan_chains.tsv $(3)/spares.tsv $(ECO2_OUT)/$(1)/start/

# rewire and route in a scratch session, then splice the routed nets into the start
$(ECO2_OUT)/$(1)/6_eco2/$(TOP).def: $(ECO2_OUT)/$(1)/start/$(TOP).def $$(ECO2_$(1)_STAMP)
	@echo "eco2: $(1) rewiring by $(ECO2_MAP)"
	rm -rf $(ECO2_OUT)/$(1)/6_eco2 $(ECO2_OUT)/$(1)/final
	mkdir -p $(ECO2_OUT)/$(1)/6_eco2
	@start=$$$$(date +%s); \
	THREADS=$(THREADS) LAYOUT_DIR=$(ECO2_OUT)/$(1) LAYOUT_SDC="$(LAYOUT_SDC)" LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	ECO_START_DEF=$(ECO2_OUT)/$(1)/start/$(TOP).def ECO_MAP=$(ECO2_MAP) \
	    $(ECO2_TOOL) -log $(ECO2_OUT)/$(1)/6_eco2/run.log flow/eco2.tcl 2>&1 | sed -n -E '/$(ECO2_PROGRESS)/p'; \
	test -s $(ECO2_OUT)/$(1)/6_eco2/figures.txt || { tail -30 $(ECO2_OUT)/$(1)/6_eco2/run.log; exit 1; }; \
	echo "eco2: $(1) routing took $$$$(( $$$$(date +%s) - start )) s" | tee $(ECO2_OUT)/$(1)/6_eco2/time.txt

$(ECO2_OUT)/$(1)/final/$(TOP).def: $(ECO2_OUT)/$(1)/6_eco2/$(TOP).def
	mkdir -p $(ECO2_OUT)/$(1)/final
	python3 scripts/def_splice.py $(ECO2_OUT)/$(1)/start/$(TOP).def $$< $(ECO2_OUT)/$(1)/6_eco2/changed_nets.txt -o $$@

$(ECO2_OUT)/$(1)/final/$(TOP).odb: $(ECO2_OUT)/$(1)/final/$(TOP).def
	@echo "eco2: $(1) final from flow/eco2_final.tcl"
	THREADS=$(THREADS) LAYOUT_DIR=$(ECO2_OUT)/$(1) LAYOUT_SDC="$(LAYOUT_SDC)" LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	    $(ECO2_TOOL) -log $(ECO2_OUT)/$(1)/final/run.log flow/eco2_final.tcl 2>&1 | sed -n -E '/$(ECO2_PROGRESS)/p'
	test -s $(ECO2_OUT)/$(1)/final/figures.txt || { tail -30 $(ECO2_OUT)/$(1)/final/run.log; exit 1; }

$(ECO2_OUT)/$(1)/final/$(TOP).gds: $(ECO2_OUT)/$(1)/final/$(TOP).odb
	@echo "eco2: $(1) GDS merge"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ASAP7_DIR)/KLayout/asap7.lyt --output $(ECO2_OUT)/$(1)/final/klayout.lyt \
	    --lef-files $(LAYOUT_LEFS) --reference-dir $(ECO2_OUT)/$(1)/final \
	    > $(ECO2_OUT)/$(1)/final/klayout_tech.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) \
	    -rd in_def=$(ECO2_OUT)/$(1)/final/$(TOP).def -rd in_files="$(LAYOUT_CELL_GDS)" \
	    -rd seal_file="" -rd out_file=$$@ -rd tech_file=$(ECO2_OUT)/$(1)/final/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO2_OUT)/$(1)/final/gds.log 2>&1 \
	    || { tail -20 $(ECO2_OUT)/$(1)/final/gds.log; exit 1; }
	grep -c "ERROR" $(ECO2_OUT)/$(1)/final/gds.log || true
	ls -l $$@

# nets and masks that the change touched
$(ECO2_OUT)/$(1)/checks/nets.txt: $(ECO2_OUT)/$(1)/final/$(TOP).def scripts/def_net_diff.py
	mkdir -p $$(@D)
	python3 scripts/def_net_diff.py $(ECO2_OUT)/$(1)/start/$(TOP).def $$< --list 40 | tee $$@

$(ECO2_OUT)/$(1)/checks/layers.txt: $(ECO2_OUT)/$(1)/final/$(TOP).gds scripts/gds_layer_diff.py
	mkdir -p $$(@D)
	python3 scripts/gds_layer_diff.py $(ECO2_OUT)/$(1)/start/$(TOP).gds $$< --lyt $(ECO2_OUT)/$(1)/final/klayout.lyt \
	    --held $(subst $(space),$(comma),$(ECO2_HELD_LAYERS)) -o $$@.tmp
	mv $$@.tmp $$@

# Apart from the STATUS read path, the ECO netlist must equal revision B's. Exit code 1 with exactly
# the synthesized netlists' differences passes.
$(ECO2_OUT)/$(1)/checks/unchanged.pass: $(ECO2_OUT)/$(1)/final/$(TOP).odb $(ECO2_DIFF)/report.json scripts/eco_points.py
	mkdir -p $$(@D)
	for attempt in 1 2 3; do \
	    $(MAKE) --no-print-directory eco2-unchanged-$(1) || exit 1; \
	    python3 scripts/eco_points.py --complete $(EQ_ROOT)/eco2_$(1)_unchanged/report.json && break; \
	    echo "equivalence: attempt $$$$attempt left points undecided"; \
	done
	python3 scripts/eco_points.py $(ECO2_DIFF)/report.json $(EQ_ROOT)/eco2_$(1)_unchanged | tee $$(@D)/unchanged.txt
	touch $$@

eco2-unchanged-$(1):
	$$(call narrow_eqcheck_job,eco2_$(1)_unchanged,$(ECO2_OUT)/$(1)/start/$(TOP).v,$(ECO2_OUT)/$(1)/final/$(TOP).v)
endef

$(eval $(call eco2_rules,base,$(BUILD)/layout/final,$(BUILD)/layout/3_place))
$(eval $(call eco2_rules,narrow,$(NARROW_DIR)/final,$(NARROW_START)))

# The project's own checks read each ECO layout as they read the narrow one.
ECO2_CHECK_VARS = CHECK_STAGE=final SCAN_STAGE=final CHECKS_DIR=$(ECO2_OUT)/$(1)/checks \
    CHECK_DEF=$(ECO2_OUT)/$(1)/final/$(TOP).def CHECK_SPEF=$(ECO2_OUT)/$(1)/final/$(TOP).spef \
    SCAN_NETLIST=$(ECO2_OUT)/$(1)/final/$(TOP).v SCAN_CHAIN_LIST=$(ECO2_OUT)/$(1)/start/scan_chains.tsv
ECO2_OUTLINE_base :=
ECO2_OUTLINE_narrow := --width $(NARROW_WIDTH) --max-utilization $(NARROW_UTILIZATION_PCT)
ECO2_SHIFT_base := 0
ECO2_SHIFT_narrow := $(NARROW_STRIP)

# The layer comparison must see one M8 strap moved by a track on a copy of the base ECO GDS.
ECO2_LAYERS_BAD := $(ECO2_OUT)/base/checks/layers_bad

eco2-check-layers-bad: $(ECO2_OUT)/base/final/$(TOP).gds
	@echo "eco2: the layer comparison must reject a copy with one M8 wire moved"
	mkdir -p $(ECO2_LAYERS_BAD)
	python3 scripts/gds_move_shape.py $(ECO2_OUT)/base/final/$(TOP).gds $(ECO2_LAYERS_BAD)/$(TOP).gds \
	    --layer 80/0 --dx 0.076
	! python3 scripts/gds_layer_diff.py $(ECO2_OUT)/base/final/$(TOP).gds $(ECO2_LAYERS_BAD)/$(TOP).gds \
	    --lyt $(ECO2_OUT)/base/final/klayout.lyt --held $(subst $(space),$(comma),$(ECO2_HELD_LAYERS)) \
	    > $(ECO2_LAYERS_BAD)/check.log
	grep -h "^M8 .*changed\|FAIL held layers" $(ECO2_LAYERS_BAD)/check.log

# The unchanged check must reject one NAND of the base ECO netlist turned into an AND.
ECO2_UNCHANGED_BAD := $(ECO2_OUT)/base/checks/unchanged_bad

eco2-check-unchanged-bad: $(ECO2_OUT)/base/final/$(TOP).odb $(ECO2_DIFF)/report.json
	@echo "eco2: the unchanged check must reject one NAND2x1 of the base ECO netlist turned into AND2x2"
	mkdir -p $(ECO2_UNCHANGED_BAD)
	perl -pe 'if (!$$done && s/^(\s*)NAND2x1_ASAP7_75t_L(\s)/$$1AND2x2_ASAP7_75t_L$$2/) { $$done = 1 }' \
	    $(ECO2_OUT)/base/final/$(TOP).v > $(ECO2_UNCHANGED_BAD)/$(TOP).v
	for attempt in 1 2 3; do \
	    $(MAKE) --no-print-directory eco2-unchanged-bad-job || exit 1; \
	    python3 scripts/eco_points.py --complete $(EQ_ROOT)/eco2_unchanged_bad/report.json && break; \
	    echo "equivalence: attempt $$attempt left points undecided"; \
	done
	! python3 scripts/eco_points.py $(ECO2_DIFF)/report.json $(EQ_ROOT)/eco2_unchanged_bad > $(ECO2_UNCHANGED_BAD)/check.log
	grep -h "unexpected difference" $(ECO2_UNCHANGED_BAD)/check.log | head -3

eco2-unchanged-bad-job:
	$(call narrow_eqcheck_job,eco2_unchanged_bad,$(ECO2_OUT)/base/start/$(TOP).v,$(ECO2_UNCHANGED_BAD)/$(TOP).v)

.PHONY: eco2 eco2-checks eco2-check-base eco2-check-narrow eco2-signoff-base eco2-signoff-narrow \
    eco2-check-layers-bad eco2-check-unchanged-bad eco2-synth-diff eco2-unchanged-base eco2-unchanged-narrow \
    eco2-unchanged-bad-job eco2-release-base eco2-release-narrow

eco2: $(foreach revision,$(ECO2_REVISIONS),$(ECO2_OUT)/$(revision)/final/$(TOP).gds)

eco2-checks: eco2-check-base eco2-check-narrow eco2-check-layers-bad eco2-check-unchanged-bad eco2-check-spares-bad

# the testbench file list with the patched RTL, for the four-state reset run
$(ECO2_OUT)/bench.f: $(ECO2_APPLIED)
	sed 's#^#$(ECO2_SRC)/#' $(ECO2_SRC)/tb/bench.f > $@

# Phony targets take no pattern rule, so each revision's check is written out.
define eco2_check_rule
eco2-check-$(1): $(ECO2_OUT)/$(1)/final/$(TOP).gds $(ECO2_OUT)/$(1)/checks/unchanged.pass $(ECO2_OUT)/bench.f \
        $(ECO2_OUT)/$(1)/checks/nets.txt $(ECO2_OUT)/$(1)/checks/layers.txt
	$$(MAKE) -k check-vt check-clock check-outline check-scan check-reset-x check-pins \
	    $$(call ECO2_CHECK_VARS,$(1)) OUTLINE_ARGS="$$(ECO2_OUTLINE_$(1))" PIN_SHIFT=$$(ECO2_SHIFT_$(1)) \
	    RESET_X_BENCH_F=$(ECO2_OUT)/bench.f RESET_X_ARGS=+cases=$(ECO2_SRC)/tests/cases
	$$(MAKE) eco2-check-spares ECO2_SPARES_DEF=$(ECO2_OUT)/$(1)/final/$(TOP).def \
	    ECO2_SPARES_PLAN=$(ECO2_OUT)/$(1)/start/spares.tsv ECO2_SPARES_CHAINS=$(ECO2_OUT)/$(1)/start/scan_chains.tsv
endef

$(foreach revision,$(ECO2_REVISIONS),$(eval $(call eco2_check_rule,$(revision))))

eco2-signoff-base: $(ECO2_OUT)/base/final/$(TOP).gds $(ECO2_NETLIST)
	signoff run signoff/$(TOP)_eco2.toml --out $(ECO2_OUT)/base/signoff -j $(THREADS)

eco2-signoff-narrow: $(ECO2_OUT)/narrow/final/$(TOP).gds $(ECO2_NETLIST)
	signoff run signoff/$(TOP)_narrow_eco2.toml --out $(ECO2_OUT)/narrow/signoff -j $(THREADS)

eco2-release-base:
	signoff run signoff/$(TOP)_eco2.toml --release --out $(BUILD)/release/eco2_base -j $(THREADS)

eco2-release-narrow:
	signoff run signoff/$(TOP)_narrow_eco2.toml --release --out $(BUILD)/release/eco2_narrow -j $(THREADS)

# hand-off tables of the spares after the change, used spares marked
ECO2_USED_SPARES = $(shell awk -F, '$$1 ~ /^spare_/ { print $$1 }' $(ECO2_MAP) | sort -u)

.PHONY: eco2-spare-tables eco2-picture

eco2-spare-tables: $(foreach revision,$(ECO2_REVISIONS),$(ECO2_OUT)/$(revision)/final/$(TOP).def)
	@echo "spares: tables of both ECO 2 final layouts"
	python3 scripts/spare_table.py $(ECO2_OUT)/base/final/$(TOP).def --lef $(LAYOUT_LEFS) \
	    --out doc/spares_eco2_base.csv --source $(ECO2_OUT)/base/final/$(TOP).def \
	    --map $(ECO2_MAP) --change "ECO 2" --regenerate "make eco2-spare-tables"
	python3 scripts/spare_table.py $(ECO2_OUT)/narrow/final/$(TOP).def --lef $(LAYOUT_LEFS) \
	    --out doc/spares_eco2_narrow.csv --source $(ECO2_OUT)/narrow/final/$(TOP).def \
	    --map $(ECO2_MAP) --change "ECO 2" --regenerate "make eco2-spare-tables"

# draw the used spares and the changed nets on the base ECO layout
eco2-picture: $(ECO2_OUT)/base/final/$(TOP).def flow/picture.tcl
	@echo "eco2: picture of the used spares and the changed nets"
	PICTURE_DEF=$(ECO2_OUT)/base/final/$(TOP).def PICTURE_PNG=doc/eco2_base.png \
	PICTURE_HIGHLIGHT="$(ECO2_USED_SPARES) _075410_" \
	PICTURE_NETS="$$(tr '\n' ' ' < $(ECO2_OUT)/base/6_eco2/changed_nets.txt)" \
	PICTURE_CONTEXT=1 PICTURE_WHOLE=1 PICTURE_RESOLUTION=0.1 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/picture.tcl > $(ECO2_OUT)/base/final/picture.log 2>&1 \
	    || { tail -20 $(ECO2_OUT)/base/final/picture.log; exit 1; }
	grep "picture: highlighted" $(ECO2_OUT)/base/final/picture.log

# DRC on three more samples of windows for each ECO 2 revision, side by side, and the count of
# sampled windows that hold the change's new wires (sign-off's own sample from make signoff first)
ECO2_DRC_SEEDS := 1 2 3
ECO2_DRC_THREADS := 2

.PHONY: eco2-drc-seeds eco2-drc-windows

eco2-drc-seeds:
	status=0; \
	for revision in $(ECO2_REVISIONS); do \
	    for seed in $(ECO2_DRC_SEEDS); do \
	        config=signoff/$(TOP)_eco2.toml; \
	        test $$revision = base || config=signoff/$(TOP)_narrow_eco2.toml; \
	        signoff run $$config --only drc --seed $$seed --out $(ECO2_OUT)/drc_$${revision}_seed$$seed \
	            -j $(ECO2_DRC_THREADS) > $(ECO2_OUT)/drc_$${revision}_seed$$seed.log 2>&1 & \
	    done; \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "drc  \|SIGNOFF" $(ECO2_OUT)/drc_*_seed*.log; \
	exit $$status

eco2-drc-windows:
	for revision in $(ECO2_REVISIONS); do \
	    python3 scripts/drc_window_cover.py $(ECO2_OUT)/$$revision/final/$(TOP).def \
	        $(ECO2_OUT)/$$revision/6_eco2/changed_nets.txt signoff=$(ECO2_OUT)/$$revision/signoff/drc \
	        $(foreach seed,$(ECO2_DRC_SEEDS),seed$(seed)=$(ECO2_OUT)/drc_$${revision}_seed$(seed)/drc) \
	        -o $(ECO2_OUT)/$$revision/checks/drc_windows.txt || exit 1; \
	done
