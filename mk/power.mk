# ====================================================================
# power.mk : workload power breakdown of the routed A0
# ====================================================================

.PHONY: power-breakdown power-breakdown-fault power-inputs power-enables power-analysis

POWER_DIR     ?= build/power
POWER_BUILD   ?= $(BUILD)
POWER_SIGNOFF ?= build/signoff/$(DESIGN)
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
                 $(POWER_SIGNOFF)/report.json $(POWER_SIGNOFF)/power/clocks.log

power-inputs:
	@status=0; for file in $(POWER_INPUTS); do \
	    test -s $$file || { echo "POWER ERROR: missing input $$file"; status=1; }; done; exit $$status

# ====================================================================
# Load enables in the workload
# ====================================================================
# The sign-off's activity comes from the testbench's workload run in
# Verilator with seed 1. The same run on the elaborated RTL, with every
# register enable counted at its clock, gives the enables' share of the
# clock edges on exactly the same stimulus.
POWER_WORKLOAD := +verilator+seed+1 +test=workload +period_ns=7.142
POWER_ENABLES   = $(POWER_DIR)/enables
SRAM_MODELS     = $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
                  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_FILES     = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

power-enables:
	python3 scripts/power/enables.py prepare $(POWER_ENABLES)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
	    --Mdir $(POWER_ENABLES)/obj --top-module sched_tb -o bench -j $(POWER_THREADS) -Imodel -Itb \
	    scripts/power/cells.sv $(SRAM_MODELS) $(POWER_ENABLES)/enables.v $(BENCH_FILES) \
	    > $(POWER_ENABLES)/build.log 2>&1 || { tail -20 $(POWER_ENABLES)/build.log; exit 1; }
	$(POWER_ENABLES)/obj/bench $(POWER_WORKLOAD) +enable_counts=$(POWER_ENABLES)/counts.txt \
	    > $(POWER_ENABLES)/run.log 2>&1 || { tail -20 $(POWER_ENABLES)/run.log; exit 1; }
	grep -q '^BENCH PASS' $(POWER_ENABLES)/run.log || { tail -20 $(POWER_ENABLES)/run.log; exit 1; }
	grep '^workload:' $(POWER_ENABLES)/run.log
	python3 scripts/power/enables.py collect $(POWER_ENABLES) $(POWER_ENABLES)/counts.txt

# ====================================================================
# Power analysis and tables
# ====================================================================
# The layout tool's power figures of the flops differ from the
# sign-off's (tools/README.rst), so the analysis runs in OpenROAD.
POWER_ANALYSIS = $(POWER_DIR)/analysis

power-analysis:
	mkdir -p $(POWER_ANALYSIS)
	POWER_LEFS="$(POWER_LEFS)" POWER_LIBS="$(POWER_LIBS)" POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
	    POWER_PORTS=$(POWER_PORTS) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_OUT=$(POWER_ANALYSIS) \
	    openroad -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/power/breakdown.tcl \
	    > $(POWER_ANALYSIS)/analysis.log 2>&1 || { tail -20 $(POWER_ANALYSIS)/analysis.log; exit 1; }
	grep -q '^POWER ANALYSIS DONE' $(POWER_ANALYSIS)/analysis.log || { tail -20 $(POWER_ANALYSIS)/analysis.log; exit 1; }
	grep -E '^(Activity|Clock)' $(POWER_ANALYSIS)/analysis.log

power-breakdown: power-inputs
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_ENABLES)
	$(MAKE) --no-print-directory power-enables power-analysis
	python3 scripts/power/breakdown.py --analysis $(POWER_ANALYSIS) --signoff $(POWER_SIGNOFF) \
	    --enables $(POWER_ENABLES)/enables.tsv --out $(POWER_DIR)
	cat $(POWER_DIR)/breakdown.txt

# A copy of the analysis table with one clock gate turned into a cell
# that no class holds must stop the tables.
POWER_FAULT := $(POWER_DIR)/fault

power-breakdown-fault:
	test -s $(POWER_ANALYSIS)/cells.tsv
	rm -rf $(POWER_FAULT) && mkdir -p $(POWER_FAULT)/analysis
	sed -f tests/cases/power_bad/unknown_cell.sed $(POWER_ANALYSIS)/cells.tsv > $(POWER_FAULT)/analysis/cells.tsv
	cp $(POWER_ANALYSIS)/pins.tsv $(POWER_FAULT)/analysis/pins.tsv
	if python3 scripts/power/breakdown.py --analysis $(POWER_FAULT)/analysis --signoff $(POWER_SIGNOFF) \
	    --enables $(POWER_ENABLES)/enables.tsv --out $(POWER_FAULT) > $(POWER_FAULT)/breakdown.log 2>&1; then \
	    echo 'the power breakdown passed an unclassifiable cell'; exit 1; fi
	grep "^POWER ERROR: .* can't be classified" $(POWER_FAULT)/breakdown.log
	echo 'the power breakdown stopped at the unclassifiable cell'
