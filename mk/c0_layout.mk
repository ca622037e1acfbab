# ====================================================================
# c0_layout.mk : C0 speed grade from synthesis to GDS
# ====================================================================

.PHONY: c0-synth c0-floorplan c0-place c0-place-timing c0-cts c0-clock-report c0-grt c0-route \
        c0-final c0-gds c0-pins

# The design file comes from make c0-rtl. C0_DESIGN may name another,
# such as B0's for the first timing at 6.25 ns, with C0_BUILD pointing
# at a folder of its own.
C0_DESIGN       ?= build/c0/src/design.json
C0_BUILD        ?= build/c0/sched
C0_FLOW_CONFIG  ?= flow/config_c0.mk
C0_SDC          := constraints/sched_func_c0.sdc
C0_CTS_MAX_SKEW ?= 0.03
C0_CTS_MAX_SLEW ?= 0.15
C0_RTL_FILES     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(C0_DESIGN)"))["files"]))')

# C0 keeps the floorplan of the released A0, read from A0's final DEF.
C0_REFERENCE_DEF ?= build/$(DESIGN)/final/$(DESIGN).def
C0_PINS          := $(C0_BUILD)/a0_pins.tcl

# The C0 configuration includes B0's and A0's, so a change of any of
# them redoes the C0 layout, as does a change of A0's pin places.
C0_FLOW_FILES = $(C0_FLOW_CONFIG) flow/config_b0_6250.mk flow/config_b0.mk flow/config.mk $(wildcard flow/*.tcl) $(C0_PINS)

C0_MAKE = $(MAKE) --no-print-directory \
    BUILD=$(C0_BUILD) \
    FLOW_CONFIG=$(C0_FLOW_CONFIG) \
    FUNC_SDC=$(C0_SDC) \
    CLOCK_MACROS=1 \
    FLOW_FILES='$(C0_FLOW_FILES)' \
    RTL_FILES='$(C0_RTL_FILES)' \
    CTS_MAX_SKEW=$(C0_CTS_MAX_SKEW) CTS_MAX_SLEW=$(C0_CTS_MAX_SLEW)

C0_RESULTS := $(C0_BUILD)/results/ihp-sg13g2/$(DESIGN)/base

# ====================================================================
# Layout stages
# ====================================================================
c0-synth: $(C0_DESIGN)
	$(C0_MAKE) synth

c0-floorplan c0-place c0-place-timing c0-cts c0-clock-report c0-grt c0-route c0-final c0-gds: c0-%: $(C0_DESIGN) c0-pins
	$(C0_MAKE) $*

# ====================================================================
# Pin places of A0
# ====================================================================
c0-pins:
	test -s $(C0_REFERENCE_DEF)
	mkdir -p $(C0_BUILD)
	printf '%s\n' $(foreach lef,$(B0_PIN_LEFS),'read_lef $(lef)') 'read_def $(C0_REFERENCE_DEF)' \
	    'write_pin_placement $(C0_PINS).all' > $(C0_BUILD)/a0_pins_export.tcl
	openroad -no_init -no_splash -exit $(C0_BUILD)/a0_pins_export.tcl > $(C0_BUILD)/a0_pins_export.log 2>&1 \
	    || { tail -20 $(C0_BUILD)/a0_pins_export.log; exit 1; }
	grep '^place_pin ' $(C0_PINS).all | grep -v -E -- '-pin_name (VDD|VSS) ' \
	    | sed 's/$$/ -force_to_die_boundary/' > $(C0_PINS).new
	test -s $(C0_PINS).new
	if cmp -s $(C0_PINS).new $(C0_PINS); then rm $(C0_PINS).new; else mv $(C0_PINS).new $(C0_PINS); fi
	rm $(C0_PINS).all

# ====================================================================
# Floorplan check
# ====================================================================
# A0's outline, pins, macros and grid, B0's spare gates, and C0's
# capture flops at their macro pins
C0_CHECK_DIR ?= $(C0_BUILD)/checks

.PHONY: c0-check-floorplan c0-check-floorplan-fault

c0-check-floorplan: c0-place
	test -s $(C0_REFERENCE_DEF)
	scripts/check_floorplan.sh $(C0_RESULTS)/2_floorplan.def $(C0_BUILD)/place/$(DESIGN).def \
	    $(C0_FLOW_CONFIG) $(C0_REFERENCE_DEF)

# One capture flop moved 200 um off its pin in a copy of the placed DEF,
# which the capture flop rule must catch
C0_FLOORPLAN_FAULT := $(C0_CHECK_DIR)/floorplan_fault

c0-check-floorplan-fault: c0-place
	rm -rf $(C0_FLOORPLAN_FAULT) && mkdir -p $(C0_FLOORPLAN_FAULT)
	test -s $(C0_REFERENCE_DEF)
	python3 tests/cases/capture_bad/move_flop.py $(C0_BUILD)/place/$(DESIGN).def $(C0_FLOORPLAN_FAULT)/$(DESIGN).def
	if scripts/check_floorplan.sh $(C0_RESULTS)/2_floorplan.def $(C0_FLOORPLAN_FAULT)/$(DESIGN).def \
	    $(C0_FLOW_CONFIG) $(C0_REFERENCE_DEF) > $(C0_FLOORPLAN_FAULT)/check.log; then \
	    cat $(C0_FLOORPLAN_FAULT)/check.log; echo 'the floorplan check passed a capture flop off its pin'; exit 1; fi
	grep '^FAIL  capture-flops' $(C0_FLOORPLAN_FAULT)/check.log
	echo 'the floorplan check caught the capture flop off its pin'
