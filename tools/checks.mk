# Paihia-PEC target checks

CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS := $(THREADS)
LAYOUT_DIR ?= $(BUILD)/layout

# latest layout stage that has a DEF, and one that has a netlist
CHECK_STAGES := final 6_eco 5_route 4_cts 3_place
ROUTED_STAGES := final 6_eco 5_route
latest_stage = $(firstword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard $(LAYOUT_DIR)/$(stage)/$(TOP).$(1)),$(stage))))
CHECK_STAGE ?= $(call latest_stage,def)
SCAN_STAGE ?= $(call latest_stage,v)
CHECK_DEF = $(LAYOUT_DIR)/$(CHECK_STAGE)/$(TOP).def
CHECK_SPEF = $(wildcard $(LAYOUT_DIR)/$(CHECK_STAGE)/$(TOP).spef)
SCAN_NETLIST = $(LAYOUT_DIR)/$(SCAN_STAGE)/$(TOP).v
SCAN_CHAIN_LIST ?= $(LAYOUT_DIR)/3_place/scan_chains.tsv
OUTLINE_ARGS ?=
RESET_X_BENCH_F ?= tb/bench.f
RESET_X_ARGS ?=

CLOCK_MODES := func shift
CLOCK_CORNERS := slow fast
CLOCK_TOOL := laypnr -threads $(CHECK_THREADS) -no_splash -exit
SIM_TOOL := poppy sim --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

VT_BAD := tests/cases/vt_bad
CLOCK_BAD := tests/cases/clock_bad
OUTLINE_BAD := tests/cases/outline_bad
SCAN_BAD := tests/cases/scan_bad
RESET_X_BAD := tests/cases/reset_x_bad
PIN_PLACES := flow/pin_places.csv
PIN_SHIFT ?= 0

.PHONY: checks checks-bad check-layout-stage \
    check-vt check-clock check-outline check-scan check-reset-x check-pins \
    check-vt-bad check-clock-bad check-outline-bad check-scan-bad check-reset-x-bad check-pins-bad

checks: check-vt check-clock check-outline check-scan check-reset-x check-pins check-spares

# Each *-bad rule fails unless its check rejects the case under tests/cases.
checks-bad: check-vt-bad check-clock-bad check-outline-bad check-scan-bad check-reset-x-bad check-pins-bad check-spares-bad

check-layout-stage:
	@test -n "$(CHECK_STAGE)" || { echo "checks: no layout DEF under $(LAYOUT_DIR)"; exit 1; }
	@echo "checks: layout stage $(CHECK_STAGE)"

# SLVT share
check-vt: check-layout-stage
	python3 scripts/check_vt.py $(CHECK_DEF)

check-vt-bad:
	@echo "checks: the SLVT check must reject $(VT_BAD)/$(TOP).v"
	! python3 scripts/check_vt.py $(VT_BAD)/$(TOP).v

# clock insertion, skew and slew, each mode at each corner
check-clock: check-layout-stage
	mkdir -p $(CHECKS_DIR)/clock
	runs=0; \
	failed=0; \
	for mode in $(CLOCK_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	        runs=$$((runs + 1)); \
	        log=$(CHECKS_DIR)/clock/$${mode}_$$corner.log; \
	        CHECK_MODE=$$mode CHECK_CORNER=$$corner CLOCK_DEF=$(CHECK_DEF) CLOCK_SPEF="$(CHECK_SPEF)" \
	            $(CLOCK_TOOL) scripts/check_clock.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	        grep -h "^clock:" $$log || tail -20 $$log; \
	    done; \
	done; \
	echo "checks: clock check failed in $$failed of $$runs runs"; \
	test $$failed = 0

check-clock-bad: check-layout-stage
	@echo "checks: the clock check must reject $(CLOCK_BAD)/$(TOP)_func.sdc"
	mkdir -p $(CHECKS_DIR)/clock_bad
	! CHECK_MODE=func CHECK_CORNER=slow CLOCK_DEF=$(CHECK_DEF) CLOCK_SPEF="$(CHECK_SPEF)" \
	    CLOCK_SDC=$(CLOCK_BAD)/$(TOP)_func.sdc $(CLOCK_TOOL) scripts/check_clock.tcl \
	    > $(CHECKS_DIR)/clock_bad/func_slow.log 2>&1
	grep -h "clock-path transition limit" $(CHECKS_DIR)/clock_bad/func_slow.log

# outline, pin layers and signal routing layers
check-outline: check-layout-stage
	python3 scripts/check_outline.py $(CHECK_DEF) $(if $(filter $(CHECK_STAGE),$(ROUTED_STAGES)),,--placed) $(OUTLINE_ARGS)

check-outline-bad:
	@echo "checks: the outline check must reject $(OUTLINE_BAD)/$(TOP).def"
	! python3 scripts/check_outline.py $(OUTLINE_BAD)/$(TOP).def

# scan shift through every chain, four-state, at the gate level
check-scan:
	@test -n "$(SCAN_STAGE)" || { echo "checks: no layout netlist under $(LAYOUT_DIR)"; exit 1; }
	@echo "checks: scan shift of the $(SCAN_STAGE) netlist"
	python3 scripts/gen_scan_bench.py $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) --out $(CHECKS_DIR)/scan
	$(SIM_TOOL) -f $(CHECKS_DIR)/scan/scan_shift.f --top scan_shift_tb -nospecify 2>&1 \
	    | tee $(CHECKS_DIR)/scan/sim.log | grep -E "^(scan:|SCAN|ERROR)"
	grep -q "^SCAN PASS" $(CHECKS_DIR)/scan/sim.log

check-scan-bad:
	@echo "checks: the scan shift must reject $(SCAN_BAD)/$(TOP).v"
	python3 scripts/gen_scan_bench.py $(SCAN_BAD)/$(TOP).v $(SCAN_BAD)/scan_chains.tsv --out $(CHECKS_DIR)/scan_bad
	! $(SIM_TOOL) -f $(CHECKS_DIR)/scan_bad/scan_shift.f --top scan_shift_tb -nospecify \
	    > $(CHECKS_DIR)/scan_bad/sim.log 2>&1
	grep -h "^scan: chain .*FAIL\|^SCAN FAIL" $(CHECKS_DIR)/scan_bad/sim.log

# no unknown control output after reset, four-state RTL run of the edges test
check-reset-x:
	mkdir -p $(CHECKS_DIR)/reset_x
	$(SIM_TOOL) -f $(RESET_X_BENCH_F) --top $(BENCH_TOP) +test=edges $(RESET_X_ARGS) +period_ns=1.0 2>&1 \
	    | tee $(CHECKS_DIR)/reset_x/edges.log | grep -E "^(bench:|BENCH|ERROR)"
	test "$$(grep -v -e '^poppy: ' -e '^ *$$' $(CHECKS_DIR)/reset_x/edges.log | tail -1)" = "BENCH PASS"

check-reset-x-bad:
	@echo "checks: the four-state run must reject the RTL with $(RESET_X_BAD)/shot_intake.patch"
	rm -rf $(CHECKS_DIR)/reset_x_bad
	mkdir -p $(CHECKS_DIR)/reset_x_bad
	cp -r rtl $(CHECKS_DIR)/reset_x_bad/
	patch -s -p1 -d $(CHECKS_DIR)/reset_x_bad < $(RESET_X_BAD)/shot_intake.patch
	sed 's#^rtl/#$(CHECKS_DIR)/reset_x_bad/rtl/#' tb/bench.f > $(CHECKS_DIR)/reset_x_bad/bench.f
	! $(SIM_TOOL) -f $(CHECKS_DIR)/reset_x_bad/bench.f --top $(BENCH_TOP) +test=edges +period_ns=1.0 \
	    > $(CHECKS_DIR)/reset_x_bad/edges.log 2>&1
	grep -h -m 3 "is unknown" $(CHECKS_DIR)/reset_x_bad/edges.log

# every pin where the frozen pin table puts it, the east pins shifted by the narrow strip
check-pins: check-layout-stage
	python3 scripts/pin_places.py check $(CHECK_DEF) $(PIN_PLACES) --east-shift $(PIN_SHIFT)

# The failing case is the checked DEF with one dose output pin two tracks higher.
check-pins-bad: check-layout-stage
	@echo "checks: the pin check must reject $(CHECK_DEF) with dose_out_data[0] moved"
	mkdir -p $(CHECKS_DIR)/pins_bad
	perl -0pe 's/(- dose_out_data\[0\] .*?\+ (?:PLACED|FIXED) \( -?\d+ )(\d+)/$$1 . ($$2 + 96)/se' \
	    $(CHECK_DEF) > $(CHECKS_DIR)/pins_bad/$(TOP).def
	! python3 scripts/pin_places.py check $(CHECKS_DIR)/pins_bad/$(TOP).def $(PIN_PLACES) --east-shift $(PIN_SHIFT) \
	    > $(CHECKS_DIR)/pins_bad/check.log
	grep -h "^FAIL dose_out_data\[0\]" $(CHECKS_DIR)/pins_bad/check.log
