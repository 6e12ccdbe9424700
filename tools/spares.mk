# Paihia-PEC spare cell checks and tables

SPARES_PLAN = $(LAYOUT_DIR)/3_place/spares.tsv
SPARES_CHAINS = $(LAYOUT_DIR)/3_place/scan_chains.tsv
SPARES_BASE_DEF = $(LAYOUT_DIR)/3_place/$(TOP).def
SPARES_NARROW_DEF = $(NARROW_DIR)/final/$(TOP).def
SPARES_LOGS = $(BUILD)/checks/spares
SPARES_BAD = $(BUILD)/checks/spares_bad
SPARES_BAD_CASES := moved resized unlocked east rewired stitched clocked group_removed

# Expand late, because narrow_setting and its settings file come from narrow.mk. The limit is
# where the narrow revision's endcaps start.
SPARE_EAST_LIMIT = $(call narrow_setting,$$EAST_STRIP_LEFT)
# release 1.3's standard-cell area, of which the spares take 1% to 2%
SPARE_AREA_REFERENCE := 8798

# $(1) plan, $(2) scan chain list
spares_check_args = --plan $(1) --chains $(2) --lef $(LAYOUT_LEFS) --east-limit $(SPARE_EAST_LIMIT) \
    --area-reference $(SPARE_AREA_REFERENCE)

# Each broken copy must end the check with status 1 and the FAIL lines listed in its .expect file.
# $(1) folder of the copies, $(2) cases, $(3) options of the check, where $$case names the case
define spares_reject
	failed=0; \
	for case in $(2); do \
	    log=$(1)/$$case.log; \
	    status=0; \
	    python3 scripts/check_spares.py $(1)/$$case.def $(3) > $$log 2>&1 || status=$$?; \
	    echo "checks: $$case.def ended with status $$status"; \
	    grep -h "^FAIL" $$log | cut -c1-160; \
	    test $$status = 1 || failed=1; \
	    test -s $(1)/$$case.expect || failed=1; \
	    while read -r expected; do \
	        grep -q "^$$expected (" $$log || { echo "checks: no '$$expected' line for $$case.def"; failed=1; }; \
	    done < $(1)/$$case.expect; \
	done; \
	test $$failed = 0
endef

.PHONY: check-spares narrow-check-spares check-spares-bad spare-tables spare-picture

# check the latest base stage against the plan from placement
check-spares: check-layout-stage
	@echo "checks: spare cells of the $(CHECK_STAGE) layout"
	mkdir -p $(SPARES_LOGS)
	python3 scripts/check_spares.py $(CHECK_DEF) $(call spares_check_args,$(SPARES_PLAN),$(SPARES_CHAINS)) 2>&1 \
	    | tee $(SPARES_LOGS)/$(CHECK_STAGE).log
	test "$$(tail -1 $(SPARES_LOGS)/$(CHECK_STAGE).log)" = "spares: passed"

# check the narrow revision against the plan of its base
narrow-check-spares: $(call narrow_db,final)
	@echo "narrow: spare cells of $(SPARES_NARROW_DEF)"
	mkdir -p $(SPARES_LOGS)
	python3 scripts/check_spares.py $(SPARES_NARROW_DEF) \
	    $(call spares_check_args,$(NARROW_START)/spares.tsv,$(NARROW_START)/scan_chains.tsv) 2>&1 \
	    | tee $(SPARES_LOGS)/narrow_final.log
	test "$$(tail -1 $(SPARES_LOGS)/narrow_final.log)" = "spares: passed"

check-spares-bad:
	@echo "checks: the spare check must reject broken copies of $(SPARES_BASE_DEF)"
	rm -rf $(SPARES_BAD)
	python3 scripts/make_spares_bad.py $(SPARES_BASE_DEF) $(SPARES_PLAN) $(SPARES_BAD) --lef $(LAYOUT_LEFS) \
	    --chains $(SPARES_CHAINS)
	$(call spares_reject,$(SPARES_BAD),$(SPARES_BAD_CASES),$(call spares_check_args,$(SPARES_PLAN),$(SPARES_CHAINS)))

# write the hand-off tables of both final layouts
spare-tables:
	@echo "spares: tables of the base and narrow final layouts"
	python3 scripts/spare_table.py $(LAYOUT_DIR)/final/$(TOP).def --lef $(LAYOUT_LEFS) \
	    --out doc/spares_base.csv --source $(LAYOUT_DIR)/final/$(TOP).def
	python3 scripts/spare_table.py $(SPARES_NARROW_DEF) --lef $(LAYOUT_LEFS) \
	    --out doc/spares_narrow.csv --source $(SPARES_NARROW_DEF)

# draw the spare groups on the base's final layout
spare-picture: $(LAYOUT_DIR)/final/$(TOP).odb flow/picture.tcl
	@echo "spares: picture of the groups on $(LAYOUT_DIR)/final"
	PICTURE_DEF=$(LAYOUT_DIR)/final/$(TOP).def PICTURE_PNG=doc/spares_base.png PICTURE_HIGHLIGHT='spare_*' PICTURE_CONTEXT=1 PICTURE_RESOLUTION=0.1 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/picture.tcl > $(LAYOUT_DIR)/final/spare_picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/final/spare_picture.log; exit 1; }
	grep "picture: highlighted" $(LAYOUT_DIR)/final/spare_picture.log
