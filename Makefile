# Paihia-PEC build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

TOP := pec_engine
TAPS := 11
BUILD := build
THREADS := 6
SIGNOFF_CONFIG := signoff/$(TOP).toml
FAST_CONFIG := signoff/$(TOP)_1100mhz.toml
FAST_NARROW_CONFIG := signoff/$(TOP)_narrow_1100mhz.toml
CI_DIR := $(BUILD)/ci
CI_STEPS := ci-model ci-macros ci-bench ci-place ci-placed ci-equivalence ci-early ci-narrow-early ci-floorplan ci-checks ci-find-net
# Functional constraints of each speed grade. The layout works to the faster one, synthesis to a
# target a little below it, and sign-off judges the same layouts at both.
FUNC_SDC := constraints/$(TOP)_func.sdc
FAST_FUNC_SDC := constraints/$(TOP)_func_1100mhz.sdc
FLOW_SDC := $(FAST_FUNC_SDC)
SYNTH_TARGET_SDC := constraints/$(TOP)_synthesis.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc

# design sources, in the order design.json gives them
design = $(shell python3 -c "import json; d = json.load(open('design.json')); print($(1))")
RTL_FILES := $(call design,' '.join(d['files']))
MACROS := $(call design,' '.join(d['macros']))
CLK_PERIOD_NS := $(call design,d['clocks'][0]['period_ns'])
BENCH_TOP := $(call design,d['bench']['top'])
SDC_FILES := $(wildcard constraints/*.sdc)

# Rewrite a stamp only when the hash of its inputs changes, so that a stage follows content rather than dates.
# $(1) stamp file, $(2) input files, $(3) commands whose output joins the hash, such as tool versions
stamp = $(shell mkdir -p $(dir $(1)) && hash=$$({ $(3); cat $(2); } 2>&1 | sha256sum | cut -d' ' -f1) \
          && { [ "$$(cat $(1) 2>/dev/null)" = "$$hash" ] || echo "$$hash" > $(1); } && echo $(1))

# The layout rules build these from the netlist, with the scan chains stitched.
PLACED_DEF = $(BUILD)/layout/3_place/$(TOP).def
PLACED_NETLIST = $(BUILD)/layout/3_place/$(TOP).v

export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

.PHONY: synth equivalence bench sim place route gds ci $(CI_STEPS) signoff signoff-base signoff-fast signoff-fast-narrow \
    signoff-checks release release-base release-narrow release-fast release-fast-narrow clean

synth: $(SYNTH_SUMMARY)

equivalence: $(EQ_SYNTH_PASS)

bench:
	tb/run_bench.sh

sim: sim-rtl

# The layout rules give place, route and gds their recipes.
ifeq ($(wildcard tools/layout.mk),)
place route gds:
	@echo "layout: tools/layout.mk is missing, so $@ has no rules"
	@exit 1
endif

# Keep going past a failed step, so that one run reports every step that fails.
ci:
	$(MAKE) -k $(CI_STEPS)
	@echo "ci: passed"

ci-bench:
	@echo "ci: design and testbench"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench -j $(THREADS)

ci-place: place

ci-placed: $(PLACED_CHECK_PASS)

ci-equivalence: $(EQ_PLACED_PASS)

ci-early: $(PLACED_DEF)
	@echo "ci: early sign-off of the placed design"
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_DIR)/early -j $(THREADS)

ci-floorplan: layout-check layout-check-bad layout-check-outline-bad

# The stage that the target checks read is found when make starts, so they run in a make of their own.
ci-checks: place
	@echo "ci: target checks on the placed design and their failing inputs"
	$(MAKE) -k checks-bad check-vt check-scan check-reset-x check-pins check-spares

# The net finder must prove a net of header_waiting in the placed netlist and reject a wrong function on it.
ci-find-net: $(PLACED_NETLIST)
	@echo "ci: net finder on the placed netlist"
	scripts/find_net_check.sh $(PLACED_NETLIST)

ci-model:
	@echo "ci: reference model and generated cases"
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

ci-macros:
	@echo "ci: macro wrapper testbench and its faults"
	tests/unit/macros/run.sh tests
	tests/unit/macros/run.sh faults
	@echo "ci: updater unit testbench"
	OUT=$(abspath $(BUILD))/unit_updater tests/unit/updater/run.sh
	@echo "ci: control and storage unit testbenches"
	OUT=$(abspath $(BUILD))/unit_control tests/unit/control/run.sh
	@echo "ci: filter unit testbenches and their faults"
	OUT=$(abspath $(BUILD))/unit_filters tests/unit/filters/run.sh tests
	OUT=$(abspath $(BUILD))/unit_filters_faults tests/unit/filters/run.sh faults
	@echo "ci: STATUS edge testbench and its faults"
	OUT=$(abspath $(BUILD))/unit_status tests/unit/status/run.sh tests
	OUT=$(abspath $(BUILD))/unit_status_faults tests/unit/status/run.sh faults
	@echo "ci: register crossing testbench at both grades and its faults"
	OUT=$(abspath $(BUILD))/unit_crossings tests/unit/crossings/run.sh tests
	OUT=$(abspath $(BUILD))/unit_crossings_faults tests/unit/crossings/run.sh faults
	@echo "ci: rasterizer and row buffer unit testbench and its faults"
	OUT=$(abspath $(BUILD))/unit_raster tests/unit/raster/run.sh

# The base is laid out first and the narrow revision as an ECO on it. Both layouts are signed off
# side by side at the 1.0 GHz grade, then at the 1.1 GHz grade, while the project's own checks cover
# the targets that the sign-off command does not measure. The hand-off views are written last, from
# the signed-off layouts.
signoff:
	$(MAKE) gds
	$(MAKE) narrow
	status=0; \
	$(MAKE) layout-check || status=1; \
	$(MAKE) -k -j 2 signoff-base narrow-signoff || status=1; \
	$(MAKE) -k -j 3 signoff-fast signoff-fast-narrow signoff-checks || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

signoff-checks:
	$(MAKE) -k checks narrow-equivalence

signoff-base: gds
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff_full -j $(THREADS)

signoff-fast: gds
	signoff run $(FAST_CONFIG) --out $(BUILD)/signoff_1100mhz -j $(THREADS)

signoff-fast-narrow: narrow
	signoff run $(FAST_NARROW_CONFIG) --out $(NARROW_DIR)/signoff_1100mhz -j $(THREADS)

# The release bars of both revisions at both grades, judged on the layouts, checks and views that
# `make signoff` left in build/. Nothing is built here: a missing file fails its check. No item may
# be open.
release:
	status=0; \
	$(MAKE) -k -j 2 release-base release-narrow || status=1; \
	$(MAKE) -k -j 2 release-fast release-fast-narrow || status=1; \
	exit $$status

release-base:
	signoff run $(SIGNOFF_CONFIG) --release --out $(BUILD)/release/base -j $(THREADS)

release-narrow:
	signoff run $(NARROW_CONFIG) --release --out $(BUILD)/release/narrow -j $(THREADS)

release-fast:
	signoff run $(FAST_CONFIG) --release --out $(BUILD)/release/base_1100mhz -j $(THREADS)

release-fast-narrow:
	signoff run $(FAST_NARROW_CONFIG) --release --out $(BUILD)/release/narrow_1100mhz -j $(THREADS)

clean:
	rm -rf $(addprefix $(BUILD)/,synth sim layout narrow views views_scratch bench ci signoff signoff_full signoff_1100mhz release checks) $(EQ_ROOT)
