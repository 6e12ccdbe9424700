# ECO 1 rules

ECO1_DIR := eco/eco1
ECO1_SRC := $(BUILD)/eco1/src
ECO1_APPLIED := $(ECO1_SRC)/applied
ECO1_PATCHES := $(sort $(wildcard $(ECO1_DIR)/*.patch))

# patched RTL in the order of design.json, for synthesis of the ECO
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
export ECO1_RTL_FILES

# The copy follows the content of the release sources, the patches and the generator.
ECO1_RELEASE := $(shell find rtl tb model tests -type f ! -name '*.pyc' | LC_ALL=C sort) design.json
ECO1_INPUTS := $(ECO1_RELEASE) $(ECO1_PATCHES) $(ECO1_DIR)/gen_cases_eco1.py $(ECO1_DIR)/rules.mk
ECO1_STAMP := $(call stamp,$(BUILD)/eco1/inputs.sha256,$(ECO1_INPUTS),echo $(ECO1_INPUTS); python3 --version)

# sign-off of the patched bench, on a design file and configuration that name this copy
ECO1_CI_DIR := $(BUILD)/eco1/ci
ECO1_DESIGN := $(ECO1_CI_DIR)/design.json
ECO1_CONFIG := $(ECO1_CI_DIR)/$(TOP)_eco1.toml

.PHONY: eco1-src ci-eco1

eco1-src: $(ECO1_APPLIED)

$(ECO1_APPLIED): $(ECO1_STAMP)
	@echo "eco1: copy of the release sources in $(ECO1_SRC)"
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_RELEASE) $(ECO1_SRC)/

# Apply the patches. A hunk that lands at an offset means that the frozen sources moved
# under the patch, so it fails too.
	for patch in $(ECO1_PATCHES); do \
	    echo "eco1: applying $$patch"; \
	    patch -p1 --forward --no-backup-if-mismatch --fuzz=0 -d $(ECO1_SRC) -i $(CURDIR)/$$patch \
	        | tee $(BUILD)/eco1/patch.log; \
	    if grep -q -i -e offset -e fuzz $(BUILD)/eco1/patch.log; then \
	        echo "eco1: $$patch does not apply cleanly"; \
	        exit 1; \
	    fi; \
	done

# regenerate the release cases from the patched model
	@echo "eco1: release cases from the patched model"
	cd $(ECO1_SRC) && python3 model/gen_cases.py --out $(abspath $(ECO1_SRC))/tests/cases

# write the ECO cases
	@echo "eco1: ECO cases"
	python3 $(ECO1_DIR)/gen_cases_eco1.py --src $(ECO1_SRC)
	touch $@

# The design file and configuration are rewritten to name $(ECO1_SRC), so that the run
# also works with BUILD elsewhere. The extra bench of the configuration takes the ECO case.
ci-eco1: eco1-src
	@echo "ci: patched reference model"
	cd $(ECO1_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_model.py

	@echo "ci: ECO 1 testbench on the patched RTL"
	mkdir -p $(ECO1_CI_DIR)
	sed 's|build/eco1/src/|$(ECO1_SRC)/|g' $(ECO1_DIR)/design.json > $(ECO1_DESIGN)
	sed -e 's|^design = .*|design = "$(ECO1_DESIGN)"|' \
	    -e 's|"tb/pec_engine_tb.sv"|"$(ECO1_SRC)/tb/pec_engine_tb.sv"|' \
	    -e 's|"+test=edges"|"+test=edges_eco1 +cases=$(ECO1_SRC)/tests/cases"|' \
	    $(SIGNOFF_CONFIG) > $(ECO1_CONFIG)

# check that every rewrite took
	grep -q '^design = "$(ECO1_DESIGN)"' $(ECO1_CONFIG)
	grep -q '"$(ECO1_SRC)/tb/pec_engine_tb.sv"' $(ECO1_CONFIG)
	grep -q 'cases=$(ECO1_SRC)/tests/cases' $(ECO1_CONFIG)
	! grep '"+test=' $(ECO1_DESIGN) | grep -v 'cases=$(ECO1_SRC)/tests/cases'

	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(CI_DIR)/eco1_bench -j $(THREADS)

# the updater's unit testbench on the patched copy
	@echo "ci: updater unit testbench on the patched RTL"
	OUT=$(abspath $(BUILD))/eco1/unit_updater bash $(ECO1_SRC)/tests/unit/updater/run.sh
