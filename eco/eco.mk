# ====================================================================
# eco.mk : A1 metal-only respin on the routed A0 database
# ====================================================================

A1_DIR        := build/a1
A1_FINAL_DIR  := $(A1_DIR)/final
A0_FINAL_ODB  := $(FLOW_RESULTS)/6_final.odb
A0_FINAL_SDC  := $(FLOW_RESULTS)/6_1_fill.sdc
A0_FINAL_DEF  := $(FINAL_DIR)/$(DESIGN).def
A1_STAGE      := eco/eco_stage.tcl flow/plan.tcl flow/fastroute.tcl
A1_MAX_SPARES := 30
A1_LAYERS     := $(foreach bound,MIN MAX,$(bound)_ROUTING_LAYER=$(shell sed -n 's/^export $(bound)_ROUTING_LAYER *= *//p' $(FLOW_CONFIG)))

.PHONY: a1-rtl a1-eco-clamp a1-eco-underrun a1 a1-equiv a1-equiv-one a1-equiv-fault a1-scan a1-synth

# Patches and edit scripts of each variant. The clamp goes first.
A1_PATCHES_clamp    := eco/a1_clamp.patch
A1_PATCHES_underrun := eco/a1_underrun.patch
A1_PATCHES_a1       := eco/a1_clamp.patch eco/a1_underrun.patch
A1_EDITS_clamp      := eco/clamp.tcl
A1_EDITS_underrun   := eco/underrun.tcl
A1_EDITS_a1         := eco/clamp.tcl eco/underrun.tcl
A1_LIMIT_clamp      := $(A1_MAX_SPARES)
A1_LIMIT_underrun   := $(A1_MAX_SPARES)
A1_LIMIT_a1         := 60

# Bench runs of each variant: an A0 run goes on with the A1 test
A1_RUN_clamp     := '+test=edges::+test=edges +then=clamp'
A1_RUN_underrun  := '+test=regs::+test=regs +then=underrun'
A1_RUNS_clamp    := $(A1_RUN_clamp)
A1_RUNS_underrun := $(A1_RUN_underrun)
A1_RUNS_a1       := $(A1_RUN_clamp) $(A1_RUN_underrun)

# Final views of each variant. Both changes together are the A1 block.
A1_OUT_clamp    := $(A1_DIR)/clamp/final
A1_OUT_underrun := $(A1_DIR)/underrun/final
A1_OUT_a1       := $(A1_FINAL_DIR)

# ====================================================================
# Patched RTL copies
# ====================================================================
a1-rtl: $(foreach variant,clamp underrun a1,$(A1_DIR)/$(variant)/design.json)

A1_SOURCES := design.json eco/a1_design.py $(wildcard rtl/*.sv tb/*.sv model/*.sv)

define a1-rtl-variant
$(A1_DIR)/$(1)/design.json: $(A1_PATCHES_$(1)) $(A1_SOURCES)
	rm -rf $(A1_DIR)/$(1)/rtl $(A1_DIR)/$(1)/tb $(A1_DIR)/$(1)/model
	mkdir -p $(A1_DIR)/$(1)
	cp -r rtl tb model $(A1_DIR)/$(1)/
	$$(foreach patch,$(A1_PATCHES_$(1)),patch -s -p1 --no-backup-if-mismatch -d $(A1_DIR)/$(1) < $$(patch) &&) true
	python3 eco/a1_design.py design.json $(A1_DIR)/$(1) $$@ $(A1_RUNS_$(1))
endef
$(foreach variant,clamp underrun a1,$(eval $(call a1-rtl-variant,$(variant))))

# ====================================================================
# Layout
# ====================================================================
# The edit scripts run on the routed A0 database and the touched nets
# are rerouted. The flow then extracts, reports and streams the GDS in
# a variant of its own, from the edited database as its filled stage.
A1_FLOW_WORK = $(CURDIR)/$(A1_DIR)/flow
A1_FLOW = $(MAKE) --no-print-directory -C $(A1_DIR)/flow -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
    WORK_HOME=$(A1_FLOW_WORK) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
    NUM_CORES=$(FLOW_THREADS) SKIP_REPORT_METRICS=1 \
    $(LAYOUT_TOOLS)

define a1-layout-variant
$(A1_DIR)/$(1)/layout/eco.odb: export ECO_MAX_SPARES = $(A1_LIMIT_$(1))
$(A1_DIR)/$(1)/layout/eco.odb: $(A0_FINAL_ODB) $(A1_STAGE) $(A1_EDITS_$(1))
	rm -rf $(A1_DIR)/$(1)/layout
	$$(call eco-layout,$(A1_DIR)/$(1)/layout,$(A1_EDITS_$(1)))

$(A1_OUT_$(1))/$(DESIGN).def: $(A1_DIR)/$(1)/layout/eco.odb $(A0_FINAL_SDC)
	rm -rf $(A1_FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/eco_$(1) $(A1_FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/eco_$(1) \
	    $(A1_FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/eco_$(1) $(A1_FLOW_WORK)/objects/ihp-sg13g2/$(DESIGN)/eco_$(1)
	mkdir -p $(A1_FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/eco_$(1) $(A1_OUT_$(1))
	cp $(A1_DIR)/$(1)/layout/eco.odb $(A1_FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/eco_$(1)/6_1_fill.odb
	cp $(A0_FINAL_SDC) $(A1_FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/eco_$(1)/6_1_fill.sdc
	$(A1_FLOW) FLOW_VARIANT=eco_$(1) do-6_report do-gds > $(A1_DIR)/$(1)/layout/final.log 2>&1 \
	    || { tail -20 $(A1_DIR)/$(1)/layout/final.log; exit 1; }
	for view in v gds spef; do \
	    cp $(A1_FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/eco_$(1)/6_final.$$$$view $(A1_OUT_$(1))/$(DESIGN).$$$$view; done
	cp $(A1_DIR)/$(1)/layout/spares.txt $(A1_DIR)/$(1)/layout/nets.txt $(A1_OUT_$(1))/
	cp $(A1_FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/eco_$(1)/6_final.def $$@
endef
$(foreach variant,clamp underrun a1,$(eval $(call a1-layout-variant,$(variant))))

a1-eco-clamp: $(A1_OUT_clamp)/$(DESIGN).def
a1-eco-underrun: $(A1_OUT_underrun)/$(DESIGN).def
a1: $(A1_OUT_a1)/$(DESIGN).def

# ====================================================================
# Checks
# ====================================================================
# Each ECO netlist against its own patched RTL. The A0 synthesis
# stages are given as hints only with A1_EQUIV_HINTS=1, since they
# follow the A0 netlist.
A1_EQUIV_HINTS ?= 0
A1_HINT_DIRS   := $(if $(filter 1,$(A1_EQUIV_HINTS)),$(SYNTH_DIR)/stages)
A1_RTL         = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

a1-equiv: $(foreach variant,clamp underrun a1,$(A1_DIR)/$(variant)/equiv/equivalent)

define a1-equiv-variant
$(A1_DIR)/$(1)/equiv/equivalent: $(A1_OUT_$(1))/$(DESIGN).def $(A1_DIR)/$(1)/design.json
	$$(call eco-equivalence,$(A1_DIR)/$(1)/equiv,$(A1_OUT_$(1))/$(DESIGN).v,$$(call A1_RTL,$(A1_DIR)/$(1)/design.json),$(A1_HINT_DIRS))
	touch $$@
endef
$(foreach variant,clamp underrun a1,$(eval $(call a1-equiv-variant,$(variant))))

# One netlist against one design file, named on the command line
a1-equiv-one:
	$(call eco-equivalence,$(A1_EQUIV_DIR),$(A1_EQUIV_NETLIST),$(call A1_RTL,$(A1_EQUIV_DESIGN)),$(A1_HINT_DIRS))

# The underrun change with the inputs of its enable mux swapped, which
# the proof must find unequal
a1-equiv-fault: $(A1_DIR)/underrun/design.json
	rm -rf $(A1_DIR)/fault
	$(call eco-layout,$(A1_DIR)/fault/layout,eco/underrun.tcl tests/cases/eco_bad/swapped_enable.tcl)
	if $(MAKE) --no-print-directory a1-equiv-one A1_EQUIV_DIR=$(A1_DIR)/fault/equiv \
	    A1_EQUIV_NETLIST=$(A1_DIR)/fault/layout/eco.v A1_EQUIV_DESIGN=$<; then \
	    echo 'the equivalence check passed a miswired change'; exit 1; fi
	grep -q '"exit_code": *1,' $(A1_DIR)/fault/equiv/report.json
	echo 'the equivalence check caught the miswired change'

# Every chain of the A1 netlist, against the A0 chain list, since the
# spare flops sit in the chains from the start
A1_SCAN_VARIANT ?= a1

a1-scan: $(A1_OUT_$(A1_SCAN_VARIANT))/$(DESIGN).def
	rm -rf $(A1_DIR)/$(A1_SCAN_VARIANT)/scan
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(A1_OUT_$(A1_SCAN_VARIANT))/$(DESIGN).v \
	    SCAN_DIR=$(A1_DIR)/$(A1_SCAN_VARIANT)/scan

# Synthesis of the patched RTL, which the sign-off's netlist comparison
# takes as the A1 reference
a1-synth: $(A1_DIR)/a1/synth/$(DESIGN).v

$(A1_DIR)/a1/synth/$(DESIGN).v: SYNTH_DIR = $(A1_DIR)/a1/synth
$(A1_DIR)/a1/synth/$(DESIGN).v: RTL_FILES = $(call A1_RTL,$(A1_DIR)/a1/design.json)
$(A1_DIR)/a1/synth/$(DESIGN).v: $(A1_DIR)/a1/design.json
	mkdir -p $(SYNTH_DIR)
	$(synthesize)
