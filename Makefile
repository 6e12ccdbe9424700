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
CI_DIR := $(BUILD)/ci
CI_STEPS := ci-model ci-macros ci-bench ci-place ci-placed ci-equivalence ci-early ci-narrow-early ci-floorplan ci-checks ci-eco2
FUNC_SDC := constraints/$(TOP)_func.sdc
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

-include eco/eco2/rules.mk
include tools/tools.mk
-include tools/eco2.mk

.PHONY: synth equivalence bench sim place route gds ci $(CI_STEPS) signoff signoff-base signoff-checks release release-revision-b release-base release-narrow clean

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

# The base is laid out first, the narrow revision as an ECO on it, and ECO 2 on both as a change in
# the metal layers alone. Revision B's two layouts are signed off side by side, then ECO 2's two,
# while the project's own checks cover the targets that the sign-off command does not measure. The
# hand-off views are written last, from the signed-off layouts.
signoff:
	$(MAKE) gds
	$(MAKE) narrow
	$(MAKE) eco2 $(ECO2_NETLIST)
	status=0; \
	$(MAKE) layout-check || status=1; \
	$(MAKE) -k -j 2 signoff-base narrow-signoff || status=1; \
	$(MAKE) -k -j 3 eco2-signoff-base eco2-signoff-narrow signoff-checks || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

signoff-checks:
	$(MAKE) -k checks narrow-equivalence eco2-checks

signoff-base: gds
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff_full -j $(THREADS)

# The release bars on both ECO 2 revisions, judged on the layouts, checks and views that `make signoff`
# left in build/. Nothing is built here: a missing file fails its check. No item may be open.
release:
	$(MAKE) -k -j 2 eco2-release-base eco2-release-narrow

# revision B's release bars, which stand while its final DEFs are those of its release
release-revision-b:
	$(MAKE) -k -j 2 release-base release-narrow

release-base:
	signoff run $(SIGNOFF_CONFIG) --release --out $(BUILD)/release/base -j $(THREADS)

release-narrow:
	signoff run $(NARROW_CONFIG) --release --out $(BUILD)/release/narrow -j $(THREADS)

clean:
	rm -rf $(addprefix $(BUILD)/,synth sim layout narrow eco2 views views_scratch bench ci signoff signoff_full release checks) $(EQ_ROOT)
