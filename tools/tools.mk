# Paihia-PEC tool rules

# Synthesis is gatesyn, equivalence is eqcheck, the four-state simulator is poppy,
# and place and route is laypnr, whose rules stand in tools/layout.mk.

# slow-corner Liberty, LVT first so that it sets the units and gives the flops
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS := LVT SLVT
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
SLOW_LIBS := $(foreach vt,$(SYNTH_VTS),$(foreach group,$(CELL_GROUPS),\
    $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS := $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib)
SYNTH_LIBS := $(strip $(SLOW_LIBS) $(MACRO_LIBS))

# The layout may also size or buffer with RVT cells, so the equivalence job reads them too.
LAYOUT_ONLY_LIBS := $(foreach group,$(CELL_GROUPS),$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib*))
EQ_LIBS := $(strip $(SYNTH_LIBS) $(LAYOUT_ONLY_LIBS))

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SUMMARY := $(SYNTH_DIR)/summary.txt
SYNTH_STAMP := $(call stamp,$(SYNTH_DIR)/inputs.sha256,$(RTL_FILES) $(SDC_FILES) design.json tools/synth.tcl tools/tools.mk,\
    gatesyn --version; echo $(RTL_FILES))

# Equivalence runs in the real folder, since the checker refuses a path through a link.
EQ_ROOT := $(shell mkdir -p $(BUILD) && realpath $(BUILD))/eqcheck
EQ_BUDGET := 900
EQ_SYNTH_PASS := $(BUILD)/eqcheck/synth.pass
EQ_PLACED_PASS := $(BUILD)/eqcheck/placed.pass

SIM_DIR := $(BUILD)/sim
PLACED_CHECK_PASS := $(BUILD)/ci/placed.pass

comma := ,
empty :=
space := $(empty) $(empty)

-include tools/layout.mk
-include tools/checks.mk
-include tools/narrow.mk
-include tools/views.mk
-include tools/spares.mk

# synthesis
$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@echo "synthesis: $(TOP), TAPS=$(TAPS), slow corner, $(SYNTH_VTS)"
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_TARGET_SDC) SYNTH_TAPS=$(TAPS) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_RTL="$(RTL_FILES)" \
	    gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "\[FLOW-040\]\|\[FLOW-042\]\|\[SDC-002\]" $(SYNTH_DIR)/synth.log || true

# Count buffers and ties apart, and the share of SLVT among the standard cells.
$(SYNTH_SUMMARY): $(SYNTH_NETLIST)
	@echo "synthesis: summary"
	{ grep -h "\[FLOW-040\]" $(SYNTH_DIR)/synth.log; \
	  awk '$$3 ~ /_ASAP7_75t_|^fake/ { \
	           all += $$1; area += $$2; \
	           if ($$3 ~ /^(BUF|HB|TIE)/) spare += $$1; \
	           if ($$3 ~ /_ASAP7_75t_SL$$/) slvt += $$1; \
	           if ($$3 ~ /^fake/) macros += $$1 } \
	       END { cells = all - macros; \
	             printf "cells %d (%d standard, %d macros)\n", all, cells, macros; \
	             printf "cells without buffers and ties %d\n", all - spare; \
	             printf "area %.1f um2 (macros included)\n", area; \
	             printf "SLVT %d of %d standard cells, %.1f%%\n", slvt, cells, 100 * slvt / cells }' $(SYNTH_DIR)/cells.txt; \
	  grep -h "worst slack\|total negative slack" $(SYNTH_DIR)/results.txt; } | tee $@

# equivalence of a netlist with the RTL, the scan outputs taken off both
# Where the reference holds an x (a read past the end of an array, say), the netlist may take any value there.
# $(1) job name, $(2) netlist, $(3) folder of synthesis stages for hints
define eqcheck_job
	@echo "equivalence: $(1) netlist against the RTL"
	rm -rf $(EQ_ROOT)/$(1) && mkdir -p $(EQ_ROOT)/$(1)/inputs
	gatesyn ref --top $(TOP) -G TAPS=$(TAPS) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(EQ_ROOT)/$(1)/inputs/ref.findings -o $(EQ_ROOT)/$(1)/inputs/ref.v $(RTL_FILES) \
	    > $(EQ_ROOT)/$(1)/ref.log 2>&1 || { tail -20 $(EQ_ROOT)/$(1)/ref.log; exit 1; }
	perl -0pe 's/(module\s+$(TOP)\s*\()(.*?)(\);)/my ($$head, $$ports, $$end) = ($$1, $$2, $$3); \
	    $$ports =~ s{\s*,\s*scan_out\b|\bscan_out\s*,\s*}{}; "$$head$$ports$$end"/se; \
	    s/^(\s*)output(\s*\[[^\]]*\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m' $(2) > $(EQ_ROOT)/$(1)/inputs/$(TOP).v
	cp -r $(3) $(EQ_ROOT)/$(1)/inputs/stages
	if grep -E "^(x|undriven|full_case|parallel_case) " $(EQ_ROOT)/$(1)/inputs/ref.findings; \
	then echo dont_care > $(EQ_ROOT)/$(1)/golden_x; else echo free > $(EQ_ROOT)/$(1)/golden_x; fi
	{ echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/$(TOP).v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(EQ_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(cat $(EQ_ROOT)/$(1)/golden_x)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, reg_rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_ROOT)/$(1)/job.yaml
	cd $(EQ_ROOT)/$(1) && { eqcheck --config job.yaml > eqcheck.out 2>&1 && echo 0 > exit_code || echo $$? > exit_code; }
	grep -h "Verdict" $(EQ_ROOT)/$(1)/eqcheck.out || tail -5 $(EQ_ROOT)/$(1)/eqcheck.out
	test "$$(cat $(EQ_ROOT)/$(1)/exit_code)" = 0
endef

$(EQ_SYNTH_PASS): $(SYNTH_NETLIST)
	$(call eqcheck_job,synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)
	touch $@

$(EQ_PLACED_PASS): $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call eqcheck_job,placed,$(PLACED_NETLIST),$(SYNTH_DIR)/stages)
	touch $@

# four-state RTL simulation of each bench run
.PHONY: sim-rtl

sim-rtl: $(RTL_FILES)
	@echo "simulation: four-state runs of $(BENCH_TOP)"
	mkdir -p $(SIM_DIR)
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $(SIM_DIR)/runs.txt
	failed=0; \
	while read -r run; do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' =' ',_'); \
	    if poppy sim -f tb/bench.f --top $(BENCH_TOP) --seed 1 $$run +period_ns=$(CLK_PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1 \
	        && ! grep -q "BENCH FAIL" $(SIM_DIR)/$$name.log && tail -1 $(SIM_DIR)/$$name.log | grep -q "^BENCH PASS"; \
	    then echo "  pass $$run"; else echo "  FAIL $$run"; failed=$$((failed + 1)); fi; \
	done < $(SIM_DIR)/runs.txt; \
	test $$failed = 0

# placed design: constraints, macros and supplies, in each mode
$(PLACED_CHECK_PASS): $(PLACED_DEF) scripts/check_placed.tcl $(SDC_FILES)
	@echo "placed design: constraints, macros and supplies"
	mkdir -p $(@D)
	for mode in func func_1100mhz shift; do \
	    PLACED_DEF=$(PLACED_DEF) CHECK_MODE=$$mode laypnr -exit scripts/check_placed.tcl > $(@D)/placed_$$mode.log 2>&1 \
	        || { grep -h "^fault\|ERROR" $(@D)/placed_$$mode.log | head -20; grep -h "^check:" $(@D)/placed_$$mode.log; exit 1; }; \
	    grep -h "^check:" $(@D)/placed_$$mode.log; \
	    if grep -E "^Warning: There (is|are) [0-9]+|STA-[0-9]+\].*(not found|does nothing)" $(@D)/placed_$$mode.log; then \
	        echo "placed design: the $$mode constraints leave gaps"; exit 1; fi; \
	done
	touch $@
