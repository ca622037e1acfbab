# ====================================================================
# b0_layout.mk : B0 power revision from synthesis to GDS
# ====================================================================

.PHONY: b0-pins b0-synth b0-floorplan b0-place b0-place-timing b0-cts b0-clock-report b0-grt b0-route \
        b0-final b0-gds b0-check-floorplan b0-check-floorplan-fault b0-scan-shift

# The design file comes from make b0-rtl. B0_DESIGN may name another,
# such as an A1 copy for a trial of the flow, with B0_BUILD pointing at
# a folder of its own.
B0_DESIGN       ?= build/b0/src/design.json
B0_BUILD        ?= build/b0/sched
B0_FLOW_CONFIG  := flow/config_b0.mk
B0_CTS_MAX_SKEW ?= 0.03
B0_CTS_MAX_SLEW ?= 0.15
B0_RTL_FILES     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(B0_DESIGN)"))["files"]))')

# B0 keeps the floorplan of the released A0, which is read from A0's
# final DEF as it stands and never rebuilt from here.
B0_REFERENCE_DEF ?= build/$(DESIGN)/final/$(DESIGN).def
B0_PINS          := $(B0_BUILD)/a0_pins.tcl

# The B0 configuration includes A0's, so a change of either redoes
# the B0 layout, as does a change of A0's pin places.
B0_FLOW_FILES = $(B0_FLOW_CONFIG) flow/config.mk $(wildcard flow/*.tcl) $(B0_PINS)

B0_MAKE = $(MAKE) --no-print-directory \
    BUILD=$(B0_BUILD) \
    FLOW_CONFIG=$(B0_FLOW_CONFIG) \
    FLOW_FILES='$(B0_FLOW_FILES)' \
    RTL_FILES='$(B0_RTL_FILES)' \
    CTS_MAX_SKEW=$(B0_CTS_MAX_SKEW) CTS_MAX_SLEW=$(B0_CTS_MAX_SLEW)

B0_RESULTS := $(B0_BUILD)/results/ihp-sg13g2/$(DESIGN)/base

# ====================================================================
# Layout stages
# ====================================================================
# Each target runs the stage of the same name in the main Makefile on
# the B0 folder, which redoes whatever is out of date ahead of it.
b0-synth: $(B0_DESIGN)
	$(B0_MAKE) synth

b0-floorplan b0-place b0-place-timing b0-cts b0-clock-report b0-grt b0-route b0-final b0-gds: b0-%: $(B0_DESIGN) b0-pins
	$(B0_MAKE) $*

# ====================================================================
# Pin places of A0
# ====================================================================
# The IO placer sets pins from the placed cells, which differ in B0,
# so B0's pins are placed at floorplan from A0's layout. The pin list
# is rewritten only when its content changes, and A0's DEF is no
# prerequisite, because make would otherwise rebuild A0 around it.
B0_PIN_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)

b0-pins:
	test -s $(B0_REFERENCE_DEF)
	mkdir -p $(B0_BUILD)
	printf '%s\n' $(foreach lef,$(B0_PIN_LEFS),'read_lef $(lef)') 'read_def $(B0_REFERENCE_DEF)' \
	    'write_pin_placement $(B0_PINS).all' > $(B0_BUILD)/a0_pins_export.tcl
	openroad -no_init -no_splash -exit $(B0_BUILD)/a0_pins_export.tcl > $(B0_BUILD)/a0_pins_export.log 2>&1 \
	    || { tail -20 $(B0_BUILD)/a0_pins_export.log; exit 1; }
	grep '^place_pin ' $(B0_PINS).all | grep -v -E -- '-pin_name (VDD|VSS) ' \
	    | sed 's/$$/ -force_to_die_boundary/' > $(B0_PINS).new
	test -s $(B0_PINS).new
	if cmp -s $(B0_PINS).new $(B0_PINS); then rm $(B0_PINS).new; else mv $(B0_PINS).new $(B0_PINS); fi
	rm $(B0_PINS).all

# ====================================================================
# Floorplan check
# ====================================================================
B0_CHECK_DIR ?= $(B0_BUILD)/checks

b0-check-floorplan: b0-place
	test -s $(B0_REFERENCE_DEF)
	scripts/check_floorplan.sh $(B0_RESULTS)/2_floorplan.def $(B0_BUILD)/place/$(DESIGN).def \
	    $(B0_FLOW_CONFIG) $(B0_REFERENCE_DEF)

# One spare gate's enable moved onto its cluster's tie low in a
# copy of the placed DEF, which the spare gate rule must catch
B0_FLOORPLAN_FAULT := $(B0_CHECK_DIR)/floorplan_fault

b0-check-floorplan-fault: b0-place
	rm -rf $(B0_FLOORPLAN_FAULT) && mkdir -p $(B0_FLOORPLAN_FAULT)
	test -s $(B0_REFERENCE_DEF)
	python3 tests/cases/spare_gate_bad/tie_gate.py $(B0_BUILD)/place/$(DESIGN).def \
	    $(B0_FLOORPLAN_FAULT)/$(DESIGN).def
	if scripts/check_floorplan.sh $(B0_RESULTS)/2_floorplan.def $(B0_FLOORPLAN_FAULT)/$(DESIGN).def \
	    $(B0_FLOW_CONFIG) $(B0_REFERENCE_DEF) > $(B0_FLOORPLAN_FAULT)/check.log; then \
	    cat $(B0_FLOORPLAN_FAULT)/check.log; echo 'the floorplan check passed a spare gate enable tied low'; exit 1; fi
	grep '^FAIL  spare-gates' $(B0_FLOORPLAN_FAULT)/check.log
	echo 'the floorplan check caught the spare gate enable tied low'

# ====================================================================
# Scan shift
# ====================================================================
# Every B0 chain shifted through B0's routed netlist, against B0's own
# chain list
b0-scan-shift: b0-final
	$(MAKE) --no-print-directory scan-shift BUILD=$(B0_BUILD) SCAN_DIR=$(B0_CHECK_DIR)/scan_shift
