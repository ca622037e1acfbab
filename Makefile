# ====================================================================
# Makefile : build and checks of the sched block
# ====================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

DESIGN      := sched
BUILD       ?= build/$(DESIGN)
FLOW_CONFIG ?= flow/config.mk
FUNC_SDC    := constraints/sched_func.sdc
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_FILES  := $(FLOW_CONFIG) $(wildcard flow/*.tcl)

FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
FLOW_THREADS := 4

# Scripts read the flow and kit folders from the environment.
export FLOW_HOME PDK_ROOT

include tools/tools.mk
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

SYNTH_DIR      := $(BUILD)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN).v
STAMP_DIR      := $(BUILD)/stamps
FLOW_WORK      := $(CURDIR)/$(BUILD)
FLOW_RESULTS   := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/base
PLACE_DIR      := $(BUILD)/place
PLACED_DEF     := $(PLACE_DIR)/$(DESIGN).def
PLACED_NETLIST := $(PLACE_DIR)/$(DESIGN).v
EQUIV_DIR      := $(BUILD)/equiv

.PHONY: all synth floorplan place place-timing cts clock-report grt route final gds equiv early \
        check-floorplan xcheck xcheck-fault scan-shift scan-shift-fault power-sources signoff ci clean FORCE
all: place

# ====================================================================
# Input stamps
# ====================================================================
# A stamp is rewritten only when the content of its inputs changes, so
# a stage is redone for a real change and not for a touched file.
define stamp-content
@mkdir -p $(@D)
@md5sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMP_DIR)/synth.md5: $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) FORCE
	$(stamp-content)

$(STAMP_DIR)/layout.md5: $(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_FILES) FORCE
	$(stamp-content)

# ====================================================================
# Synthesis
# ====================================================================
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.md5
	@mkdir -p $(SYNTH_DIR)
	$(synthesize)
	cp $(FUNC_SDC) $(SYNTH_DIR)/$(DESIGN).sdc

# ====================================================================
# Layout flow
# ====================================================================
# The flow takes the synthesized netlist as it stands. Its own
# synthesis outputs are named old (-o), so that it never redoes them,
# and the stages after them are cleared here whenever an input changes.
FLOW = $(MAKE) --no-print-directory -C $(BUILD) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
    WORK_HOME=$(FLOW_WORK) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
    NUM_CORES=$(FLOW_THREADS) \
    $(LAYOUT_TOOLS)
FLOW_KEEP = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(STAMP_DIR)/layout.md5
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	$(FLOW) do-yosys
	$(FLOW) $(FLOW_KEEP) floorplan

place: $(PLACED_DEF)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	rm -f $(FLOW_RESULTS)/3_*
	$(FLOW) $(FLOW_KEEP) place

# Setup repair at placement, to judge the RTL's paths before the tree
place-timing: $(FLOW_RESULTS)/3_6_place_repair_timing.odb

$(FLOW_RESULTS)/3_6_place_repair_timing.odb: $(FLOW_RESULTS)/3_place.odb
	$(FLOW) $(FLOW_KEEP) place_repair_timing

$(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(PLACE_DIR)
	$(export-placed)

# ====================================================================
# Clock tree, routing and GDS
# ====================================================================
# Each stage starts from the database of the stage before and clears
# its own results and those after it.
LATE_THREADS := 8
LATE_FLOW     = $(FLOW) $(FLOW_KEEP) NUM_CORES=$(LATE_THREADS) SKIP_REPORT_METRICS=1
FLOW_LOGS    := $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/base
CLOCK_DIR    := $(BUILD)/clocks
# CLOCK_MACROS=1 adds each macro's advance on the flops to the report.
CLOCK_MACROS ?=
FINAL_DIR    := $(BUILD)/final

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(LATE_FLOW) cts

clock-report: $(CLOCK_DIR)/clocks.txt

$(CLOCK_DIR)/clocks.txt: $(FLOW_RESULTS)/4_cts.odb scripts/clock_report.tcl
	@mkdir -p $(CLOCK_DIR)
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) CLOCK_ODB=$< CLOCK_SDC=$(FLOW_RESULTS)/4_cts.sdc \
	    CLOCK_REPORT=$@.new CLOCK_MACROS=$(CLOCK_MACROS) \
	    $(LAYOUT_EXE) -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/clock_report.tcl \
	    > $(CLOCK_DIR)/clock_report.log 2>&1 || { tail -20 $(CLOCK_DIR)/clock_report.log; exit 1; }
	mv $@.new $@
	cat $@

grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(LATE_FLOW) grt

# Fill cells, then detailed routing
route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*
	$(LATE_FLOW) route

# Final database, DEF, netlist and extraction
final: $(FINAL_DIR)/$(DESIGN).def

$(FINAL_DIR)/$(DESIGN).def: $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/6_* $(FLOW_LOGS)/6_*
	$(LATE_FLOW) $(FLOW_LOGS)/6_report.log
	@mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN).v
	cp $(FLOW_RESULTS)/6_final.def $@

# Layout merged with the SRAMs' own GDS
gds: $(FINAL_DIR)/$(DESIGN).gds

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).def
	rm -f $(FLOW_RESULTS)/6_1_merged.gds $(FLOW_RESULTS)/6_final.gds
	$(LATE_FLOW) gds
	cp $(FLOW_RESULTS)/6_final.gds $@

# ====================================================================
# Checks
# ====================================================================
equiv: $(EQUIV_DIR)/equivalent

$(EQUIV_DIR)/equivalent: $(PLACED_NETLIST) $(STAMP_DIR)/synth.md5
	$(check-equivalence)
	touch $@

# Control outputs known after both resets, from an unknown start, and a
# planted fault that the check must catch
XCHECK_DIR := $(BUILD)/xcheck

xcheck:
	$(four-state-check)

xcheck-fault:
	rm -rf $(BUILD)/xcheck_fault && mkdir -p $(BUILD)/xcheck_fault
	cp -r rtl $(BUILD)/xcheck_fault/rtl
	patch -s -d $(BUILD)/xcheck_fault -p1 < tests/cases/xcheck_bad/path_valid_unreset.patch
	if $(MAKE) --no-print-directory xcheck XCHECK_RTL=$(BUILD)/xcheck_fault/rtl XCHECK_DIR=$(BUILD)/xcheck_fault; then \
	    echo 'the four-state check passed a planted fault'; exit 1; fi
	echo 'the four-state check caught the planted fault'

# Every scan chain shifted through the routed netlist and held to the
# layout's chain list, and a copy with one flop bypassed that the check
# must catch
SCAN_DIR     := build/scan/shift
SCAN_NETLIST := $(FINAL_DIR)/$(DESIGN).v
SCAN_CHAINS  := $(BUILD)/reports/ihp-sg13g2/$(DESIGN)/base/scan_chains.txt
SCAN_FAULT   := build/scan/fault

scan-shift:
	mkdir -p $(SCAN_DIR)
	test -s $(SCAN_NETLIST) && test -s $(SCAN_CHAINS)
	awk '$$1 ~ /^[0-9]+$$/ { count[$$1]++ } END { for (chain = 0; chain < 12; chain++) \
	    printf "+chain_length_%d=%d\n", chain, count[chain] }' $(SCAN_CHAINS) > $(SCAN_DIR)/lengths.f
	$(scan-shift-check)

# Chain 5 at position 245 takes the scan data of the flop ahead of it,
# so the chain shifts cleanly but is one flop short of the list.
scan-shift-fault:
	rm -rf $(SCAN_FAULT) && mkdir -p $(SCAN_FAULT)
	tclsh tests/cases/scan_bad/skip_flop.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_FAULT)/$(DESIGN).v 5 245
	if $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SCAN_FAULT)/$(DESIGN).v SCAN_DIR=$(SCAN_FAULT); then \
	    echo 'the scan shift check passed a planted fault'; exit 1; fi
	grep -q '^SCAN FAIL' $(SCAN_FAULT)/sim.log
	echo 'the scan shift check caught the planted fault'

check-floorplan: $(PLACED_DEF)
	scripts/check_floorplan.sh $(FLOW_RESULTS)/2_floorplan.def $(PLACED_DEF)

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out build/signoff/early

# Feed points at the assumed TopMetal2 crossings, from the final DEF
power-sources: $(FINAL_DIR)/$(DESIGN).def
	python3 scripts/power_sources.py $< signoff/sched_power.toml

# Whole sign-off of A0, A1, B0, C0 and D0 from the committed files, with
# the project's own checks. The A1 respin is built on the routed A0
# layout, B0 from its own RTL in build/b0, C0 from its own in build/c0
# and D0 from B0's RTL in build/d0. The layouts of A0, A1 and B0 must
# equal release 1.3's, and C0's release 1.5's. SIGNOFF_FLAGS may add
# --record or --release.
SIGNOFF_FLAGS ?=

signoff: gds power-sources clock-report check-floorplan xcheck xcheck-fault
	$(MAKE) --no-print-directory scan-shift scan-shift-fault xcheck-netlist xcheck-netlist-fault clock-tree-fault
	$(MAKE) --no-print-directory a1-rtl a1-synth a1 a1-equiv a1-equiv-fault a1-scan clamp-proof clamp-proof-fault
	$(MAKE) --no-print-directory scan-gates a1-scan-gates scan-gates-fault
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=build/a1/final/$(DESIGN).v \
	    XCHECK_NETLIST_DIR=$(CHECKS_DIR)/xcheck_netlist_a1
	$(MAKE) --no-print-directory xor xor-fault views views-fault
	$(MAKE) --no-print-directory b0-rtl b0-gates b0-gates-fault b0-proof b0-proof-fault b0-scan-gates b0-xcheck b0-gds
	$(MAKE) --no-print-directory b0-clock-report b0-check-floorplan b0-check-floorplan-fault b0-power-sources \
	    b0-scan-shift b0-xcheck-netlist b0-equiv b0-spare-eco b0-spare-eco-fault views-b0
	$(MAKE) --no-print-directory c0-rtl c0-proof c0-proof-fault c0-gates c0-scan-gates c0-xcheck c0-gds
	$(MAKE) --no-print-directory row-group-proof row-group-proof-fault reset-events reset-events-fault
	$(MAKE) --no-print-directory c0-clock-report c0-check-floorplan c0-check-floorplan-fault c0-power-sources \
	    c0-scan-shift c0-xcheck-netlist c0-equiv c0-fold-fault views-c0 views-c0-fault
	$(MAKE) --no-print-directory release-defs release-defs-fault
	$(MAKE) --no-print-directory d0-trial-grt d0-trial-route-regions a0-route-regions route-regions-fault
	$(MAKE) --no-print-directory d0-gds d0-route-regions d0-clock-report d0-check-floorplan d0-check-floorplan-fault \
	    d0-power-sources d0-power-sources-fault d0-pins-table d0-pins-table-fault d0-outline-notes \
	    d0-outline-notes-fault d0-scan-shift d0-xcheck-netlist d0-equiv views-d0
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(LATE_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) || status=1; \
	signoff run signoff/$(DESIGN)_a1.toml -j $(LATE_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_a1 || status=1; \
	signoff run signoff/$(DESIGN)_b0.toml -j $(LATE_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_b0 || status=1; \
	signoff run signoff/$(DESIGN)_c0.toml -j $(LATE_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_c0 || status=1; \
	signoff run signoff/$(DESIGN)_d0.toml -j $(LATE_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_d0 || status=1; \
	$(MAKE) --no-print-directory views-compare-all views-compare-fault power-breakdown power-breakdown-fault \
	    b0-power-breakdown power-compare c0-power-breakdown c0-power-breakdown-fault c0-power-compare \
	    c0-first-timing-routed c0-timing-classes d0-power-breakdown d0-power-compare \
	    flow-drop flow-drop-fault || status=1; \
	exit $$status

ci: equiv early check-floorplan xcheck xcheck-fault a1-rtl b0-rtl c0-rtl
	$(MAKE) --no-print-directory scan-gates a1-scan-gates b0-scan-gates c0-scan-gates scan-gates-fault
	$(MAKE) --no-print-directory reset-events reset-events-fault
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	signoff run signoff/$(DESIGN)_a1.toml --only lock,design,bench --out build/signoff/ci_a1
	signoff run signoff/$(DESIGN)_b0.toml --only lock,design,bench --out build/signoff/ci_b0
	signoff run signoff/$(DESIGN)_c0.toml --only lock,design,bench --out build/signoff/ci_c0
	signoff run signoff/$(DESIGN)_d0.toml --only lock,design --out build/signoff/ci_d0
	$(MAKE) --no-print-directory d0-check-floorplan d0-check-floorplan-fault
	signoff run signoff/$(DESIGN)_d0.toml --early build/d0/$(DESIGN)/place/$(DESIGN).def --out build/signoff/ci_d0_early

# Hand-off views, added checks and the A1 respin
include $(wildcard mk/*.mk eco/*.mk)

clean:
	rm -rf $(BUILD)
