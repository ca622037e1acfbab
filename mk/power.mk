# ====================================================================
# power.mk : workload power breakdown of the routed A0, B0, C0 and D0
# ====================================================================

.PHONY: power-breakdown power-breakdown-fault power-inputs power-enables power-analysis \
        b0-power-breakdown b0-power-breakdown-fault power-compare power-compare-fault \
        c0-power-breakdown c0-power-breakdown-fault c0-power-compare d0-power-breakdown d0-power-compare

POWER_DIR     ?= build/power
POWER_BUILD   ?= $(BUILD)
POWER_SIGNOFF ?= build/signoff/$(DESIGN)
POWER_DESIGN  ?= design.json
POWER_THREADS := 4

# ====================================================================
# Inputs
# ====================================================================
# The layout of the release build, and the parasitics, port conditions,
# macro views and pin activity with which the sign-off's power check ran
POWER_DEF      = $(POWER_BUILD)/final/$(DESIGN).def
POWER_SPEF     = $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef
POWER_PORTS    = $(POWER_SIGNOFF)/power/ports.sdc
POWER_ACTIVITY = $(POWER_SIGNOFF)/activity/activity.tcl
POWER_MACROS   = $(POWER_SIGNOFF)/power/macro0.lib $(POWER_SIGNOFF)/power/macro1.lib
POWER_LIBS     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(POWER_MACROS)
POWER_LEFS     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                 $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
POWER_INPUTS   = $(POWER_DEF) $(POWER_SPEF) $(POWER_PORTS) $(POWER_ACTIVITY) $(POWER_LIBS) $(POWER_LEFS) \
                 $(POWER_SIGNOFF)/report.json $(POWER_SIGNOFF)/power/clocks.log \
                 $(POWER_SIGNOFF)/activity/run.log $(POWER_DESIGN)

# The layout, RTL and bench must be those whose checksums the sign-off
# lists, since a rebuilt layout or RTL no longer matches its activity.
power-inputs:
	@status=0; for file in $(POWER_INPUTS); do \
	    test -s $$file || { echo "POWER ERROR: missing input $$file"; status=1; }; done; exit $$status
	python3 scripts/power/breakdown.py --signoff $(POWER_SIGNOFF) --check-layout $(POWER_DEF) \
	    --check-design $(POWER_DESIGN)

# ====================================================================
# Load enables in the workload
# ====================================================================
# The sign-off's activity comes from the testbench's workload run in
# Verilator with seed 1. The same run on the elaborated RTL of the
# design file, with every register enable counted at its clock, gives
# the enables' share of the clock edges on exactly the same stimulus.
POWER_PERIOD   ?= 7.142
POWER_WORKLOAD  = +verilator+seed+1 +test=workload +period_ns=$(POWER_PERIOD)
POWER_ENABLES   = $(POWER_DIR)/enables
SRAM_MODELS     = $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
                  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_FILES     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["bench"]["files"]))')

power-enables:
	python3 scripts/power/enables.py prepare $(POWER_ENABLES) $(POWER_DESIGN)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
	    --Mdir $(POWER_ENABLES)/obj --top-module sched_tb -o bench -j $(POWER_THREADS) \
	    $(addprefix -I,$(sort $(dir $(BENCH_FILES)))) \
	    scripts/power/cells.sv $(SRAM_MODELS) $(POWER_ENABLES)/enables.v $(BENCH_FILES) \
	    > $(POWER_ENABLES)/build.log 2>&1 || { tail -20 $(POWER_ENABLES)/build.log; exit 1; }
	$(POWER_ENABLES)/obj/bench $(POWER_WORKLOAD) +enable_counts=$(POWER_ENABLES)/counts.txt \
	    > $(POWER_ENABLES)/run.log 2>&1 || { tail -20 $(POWER_ENABLES)/run.log; exit 1; }
	grep -q '^BENCH PASS' $(POWER_ENABLES)/run.log || { tail -20 $(POWER_ENABLES)/run.log; exit 1; }
	grep '^workload:' $(POWER_ENABLES)/run.log
	grep '^workload:' $(POWER_SIGNOFF)/activity/run.log | cmp -s - <(grep '^workload:' $(POWER_ENABLES)/run.log) \
	    || { echo "POWER ERROR: the enable count ran another workload than $(POWER_SIGNOFF)/activity"; exit 1; }
	python3 scripts/power/enables.py collect $(POWER_ENABLES) $(POWER_ENABLES)/counts.txt

# ====================================================================
# Power analysis and tables
# ====================================================================
# The layout tool's power figures of the flops differ from the
# sign-off's (tools/README.rst), so the analysis runs in OpenROAD.
POWER_ANALYSIS = $(POWER_DIR)/analysis
POWER_RUN      = $(MAKE) --no-print-directory POWER_DIR=$(POWER_DIR) POWER_BUILD=$(POWER_BUILD) \
                 POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_DESIGN=$(POWER_DESIGN) POWER_PERIOD=$(POWER_PERIOD)

power-analysis:
	mkdir -p $(POWER_ANALYSIS)
	POWER_LEFS="$(POWER_LEFS)" POWER_LIBS="$(POWER_LIBS)" POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
	    POWER_PORTS=$(POWER_PORTS) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_OUT=$(POWER_ANALYSIS) \
	    openroad -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/power/breakdown.tcl \
	    > $(POWER_ANALYSIS)/analysis.log 2>&1 || { tail -20 $(POWER_ANALYSIS)/analysis.log; exit 1; }
	grep -q '^POWER ANALYSIS DONE' $(POWER_ANALYSIS)/analysis.log || { tail -20 $(POWER_ANALYSIS)/analysis.log; exit 1; }
	grep -E '^(Activity|Clock)' $(POWER_ANALYSIS)/analysis.log

# B0 is read from its own build, sign-off folder and patched RTL, each
# of which the command line may name instead.
b0-power-breakdown: POWER_DIR     = build/power_b0
b0-power-breakdown: POWER_BUILD   = $(B0_BUILD)
b0-power-breakdown: POWER_SIGNOFF = build/signoff/$(DESIGN)_b0
b0-power-breakdown: POWER_DESIGN  = $(B0_SRC)/design.json

# C0 likewise, with its workload run at its own core period
c0-power-breakdown: POWER_DIR     = build/power_c0
c0-power-breakdown: POWER_BUILD   = $(C0_BUILD)
c0-power-breakdown: POWER_SIGNOFF = build/signoff/$(DESIGN)_c0
c0-power-breakdown: POWER_DESIGN  = $(C0_SRC)/design.json
c0-power-breakdown: POWER_PERIOD  = 6.25

# D0 is B0's RTL in its own layout
d0-power-breakdown: POWER_DIR     = build/power_d0
d0-power-breakdown: POWER_BUILD   = $(D0_BUILD)
d0-power-breakdown: POWER_SIGNOFF = build/signoff/$(DESIGN)_d0
d0-power-breakdown: POWER_DESIGN  = $(B0_SRC)/design.json

power-breakdown b0-power-breakdown c0-power-breakdown d0-power-breakdown:
	$(POWER_RUN) power-inputs
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_ENABLES)
	$(POWER_RUN) power-enables power-analysis
	python3 scripts/power/breakdown.py --analysis $(POWER_ANALYSIS) --signoff $(POWER_SIGNOFF) \
	    --enables $(POWER_ENABLES)/enables.tsv --out $(POWER_DIR)
	cat $(POWER_DIR)/breakdown.txt

# A copy of the analysis table with one clock gate turned into a cell
# that no class holds must stop the tables, and on B0 so must a spare
# gate that is found outside the clock network. A layout with one line
# more than the sign-off's must stop the inputs.
POWER_FAULT_CASES                   := unknown_cell
POWER_FAULT_unknown_cell            := can't be classified
POWER_FAULT_spare_gate_unclocked    := clock gate outside the clock network

define power-fault-case
	rm -rf $(POWER_DIR)/fault/$(1) && mkdir -p $(POWER_DIR)/fault/$(1)/analysis
	sed -f tests/cases/power_bad/$(1).sed $(POWER_ANALYSIS)/cells.tsv > $(POWER_DIR)/fault/$(1)/analysis/cells.tsv
	cp $(POWER_ANALYSIS)/pins.tsv $(POWER_ANALYSIS)/gates.tsv $(POWER_DIR)/fault/$(1)/analysis/
	if python3 scripts/power/breakdown.py --analysis $(POWER_DIR)/fault/$(1)/analysis --signoff $(POWER_SIGNOFF) \
	    --enables $(POWER_ENABLES)/enables.tsv --out $(POWER_DIR)/fault/$(1) > $(POWER_DIR)/fault/$(1)/breakdown.log 2>&1; \
	    then echo 'the power breakdown passed the case $(1)'; exit 1; fi
	grep "^POWER ERROR: .* $(POWER_FAULT_$(1))" $(POWER_DIR)/fault/$(1)/breakdown.log
	echo 'the power breakdown stopped at the case $(1)'

endef

b0-power-breakdown-fault: POWER_DIR         = build/power_b0
b0-power-breakdown-fault: POWER_BUILD       = $(B0_BUILD)
b0-power-breakdown-fault: POWER_SIGNOFF     = build/signoff/$(DESIGN)_b0
b0-power-breakdown-fault: POWER_DESIGN      = $(B0_SRC)/design.json
b0-power-breakdown-fault: POWER_FAULT_CASES = unknown_cell spare_gate_unclocked

POWER_FAULT_LAYOUT = $(POWER_DIR)/fault/changed_layout

c0-power-breakdown-fault: POWER_DIR         = build/power_c0
c0-power-breakdown-fault: POWER_BUILD       = $(C0_BUILD)
c0-power-breakdown-fault: POWER_SIGNOFF     = build/signoff/$(DESIGN)_c0
c0-power-breakdown-fault: POWER_DESIGN      = $(C0_SRC)/design.json
c0-power-breakdown-fault: POWER_PERIOD      = 6.25
c0-power-breakdown-fault: POWER_FAULT_CASES = unknown_cell spare_gate_unclocked

power-breakdown-fault b0-power-breakdown-fault c0-power-breakdown-fault:
	test -s $(POWER_ANALYSIS)/cells.tsv
	rm -rf $(POWER_FAULT_LAYOUT) && mkdir -p $(POWER_FAULT_LAYOUT)
	sed -f tests/cases/power_bad/changed_layout.sed $(POWER_DEF) > $(POWER_FAULT_LAYOUT)/$(DESIGN).def
	if python3 scripts/power/breakdown.py --signoff $(POWER_SIGNOFF) --check-layout $(POWER_FAULT_LAYOUT)/$(DESIGN).def \
	    --check-design $(POWER_DESIGN) > $(POWER_FAULT_LAYOUT)/inputs.log 2>&1; then \
	    echo 'the power breakdown passed a changed layout'; exit 1; fi
	grep "^POWER ERROR: .* is not the layout that" $(POWER_FAULT_LAYOUT)/inputs.log
	echo 'the power breakdown stopped at the changed layout'
	$(foreach case,$(POWER_FAULT_CASES),$(call power-fault-case,$(case)))

# ====================================================================
# A0 and B0 side by side
# ====================================================================
# The summaries of two breakdowns, each of which must add up to its own
# total, by class, unit, clock level and clock gating
POWER_BEFORE  ?= build/power
POWER_AFTER   ?= build/power_b0
POWER_LABELS  ?= A0 B0
POWER_COMPARE ?= build/power_compare

power-compare:
	rm -rf $(POWER_COMPARE) && mkdir -p $(POWER_COMPARE)
	python3 scripts/power/compare.py --labels $(POWER_LABELS) --out $(POWER_COMPARE) \
	    $(POWER_BEFORE)/summary.tsv $(POWER_AFTER)/summary.tsv
	cat $(POWER_COMPARE)/compare.txt

# The second summary without its clock gate class must stop the tables.
power-compare-fault:
	test -s $(POWER_AFTER)/summary.tsv
	rm -rf $(POWER_COMPARE)/fault && mkdir -p $(POWER_COMPARE)/fault
	sed -f tests/cases/power_bad/missing_class.sed $(POWER_AFTER)/summary.tsv > $(POWER_COMPARE)/fault/summary.tsv
	if python3 scripts/power/compare.py --labels $(POWER_LABELS) --out $(POWER_COMPARE)/fault \
	    $(POWER_BEFORE)/summary.tsv $(POWER_COMPARE)/fault/summary.tsv > $(POWER_COMPARE)/fault/compare.log 2>&1; then \
	    echo 'the power comparison passed a summary without a class'; exit 1; fi
	grep "^POWER ERROR: .* classes add up to" $(POWER_COMPARE)/fault/compare.log
	echo 'the power comparison stopped at the summary without a class'

# B0 and C0 side by side, each at its own core period
c0-power-compare:
	$(MAKE) --no-print-directory power-compare POWER_BEFORE=build/power_b0 POWER_AFTER=build/power_c0 \
	    POWER_LABELS='B0 C0' POWER_COMPARE=build/power_compare_c0

# B0 and D0 side by side: the same RTL in two outlines
d0-power-compare:
	$(MAKE) --no-print-directory power-compare POWER_BEFORE=build/power_b0 POWER_AFTER=build/power_d0 \
	    POWER_LABELS='B0 D0' POWER_COMPARE=build/power_compare_d0
