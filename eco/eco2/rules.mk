# ECO 2 rules

ECO2_DIR := eco/eco2
ECO2_SRC := $(BUILD)/eco2/src
ECO2_APPLIED := $(ECO2_SRC)/applied
ECO2_PATCHES := $(ECO2_DIR)/rtl.patch $(ECO2_DIR)/model.patch $(ECO2_DIR)/tests.patch

# patched RTL in the order of design.json, for synthesis of the ECO
ECO2_RTL_FILES := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
export ECO2_RTL_FILES

# The copy follows the content of the release sources, the patches and the generator.
ECO2_RELEASE := $(shell find rtl tb model tests -type f ! -name '*.pyc' | LC_ALL=C sort) design.json
ECO2_INPUTS := $(ECO2_RELEASE) $(ECO2_PATCHES) $(ECO2_DIR)/gen_cases_eco2.py $(ECO2_DIR)/rules.mk
ECO2_STAMP := $(call stamp,$(BUILD)/eco2/inputs.sha256,$(ECO2_INPUTS),echo $(ECO2_INPUTS); python3 --version)

# sign-off of the patched bench, on a design file and configuration that name this copy
ECO2_CI_DIR := $(BUILD)/eco2/ci
ECO2_DESIGN := $(ECO2_CI_DIR)/design.json
ECO2_CONFIG := $(ECO2_CI_DIR)/$(TOP)_eco2.toml

.PHONY: eco2-src ci-eco2

eco2-src: $(ECO2_APPLIED)

$(ECO2_APPLIED): $(ECO2_STAMP)
	@echo "eco2: copy of the release sources in $(ECO2_SRC)"
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp --parents $(ECO2_RELEASE) $(ECO2_SRC)/

# Apply the patches. A hunk that lands at an offset or with fuzz means that the release
# sources moved under the patch, so it fails too.
	for patch in $(ECO2_PATCHES); do \
	    echo "eco2: applying $$patch"; \
	    patch -p1 --forward --no-backup-if-mismatch --fuzz=0 -d $(ECO2_SRC) -i $(CURDIR)/$$patch \
	        | tee $(BUILD)/eco2/patch.log; \
	    if grep -q -i -e offset -e fuzz $(BUILD)/eco2/patch.log; then \
	        echo "eco2: $$patch does not apply cleanly"; \
	        exit 1; \
	    fi; \
	done

# regenerate the release cases from the patched model
	@echo "eco2: release cases from the patched model"
	cd $(ECO2_SRC) && python3 model/gen_cases.py --out $(abspath $(ECO2_SRC))/tests/cases

# write the ECO case
	@echo "eco2: ECO case"
	python3 $(ECO2_DIR)/gen_cases_eco2.py --src $(ECO2_SRC)
	touch $@

# The design file and configuration are rewritten to name $(ECO2_SRC), so that the run also
# works with BUILD elsewhere. The hold run reads the ECO case after its own, and the extra
# bench takes its case from the copy.
ci-eco2: eco2-src
	@echo "ci: patched reference model"
	cd $(ECO2_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_model.py

	@echo "ci: ECO 2 testbench on the patched RTL"
	mkdir -p $(ECO2_CI_DIR)
	sed 's|build/eco2/src/|$(ECO2_SRC)/|g' $(ECO2_DIR)/design.json > $(ECO2_DESIGN)
	sed -e 's|^design = .*|design = "$(ECO2_DESIGN)"|' \
	    -e 's|"tb/pec_engine_tb.sv"|"$(ECO2_SRC)/tb/pec_engine_tb.sv"|' \
	    -e 's|"+test=edges_class"|"+test=edges_class +cases=$(ECO2_SRC)/tests/cases"|' \
	    $(SIGNOFF_CONFIG) > $(ECO2_CONFIG)

# check that every rewrite took
	grep -q '^design = "$(ECO2_DESIGN)"' $(ECO2_CONFIG)
	grep -q '"$(ECO2_SRC)/tb/pec_engine_tb.sv"' $(ECO2_CONFIG)
	grep -q 'cases=$(ECO2_SRC)/tests/cases' $(ECO2_CONFIG)
	grep -q '+then=status_eco2' $(ECO2_DESIGN)
	! grep '"+test=' $(ECO2_DESIGN) | grep -v 'cases=$(ECO2_SRC)/tests/cases'

	signoff run $(ECO2_CONFIG) --only lock,design,bench --out $(CI_DIR)/eco2_bench -j 4

# the updater's unit testbench on the patched copy
	@echo "ci: updater unit testbench on the patched RTL"
	OUT=$(abspath $(BUILD))/eco2/unit_updater JOBS=4 bash $(ECO2_SRC)/tests/unit/updater/run.sh

# the STATUS edge testbench on the patched copy
	@echo "ci: STATUS edge testbench on the patched RTL"
	SRC=$(abspath $(ECO2_SRC)) OUT=$(abspath $(BUILD))/eco2/unit JOBS=4 bash $(ECO2_DIR)/unit/run.sh
	@echo "ci: STATUS edge testbench against its faults"
	SRC=$(abspath $(ECO2_SRC)) OUT=$(abspath $(BUILD))/eco2/unit_faults JOBS=4 bash $(ECO2_DIR)/unit/run.sh faults
