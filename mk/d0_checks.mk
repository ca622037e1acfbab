# ====================================================================
# d0_checks.mk : equivalence, reset, scan, pin and feed point checks of D0
# ====================================================================

.PHONY: d0-equiv d0-xcheck-netlist d0-scan-shift d0-power-sources d0-power-sources-fault \
        d0-pins-table d0-pins-table-fault d0-outline-notes d0-outline-notes-fault

D0_CHECK_DIR ?= $(D0_BUILD)/checks
D0_SRAM_LEFS := $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef,$(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# ====================================================================
# Routed netlist against B0's RTL
# ====================================================================
d0-equiv: d0-final
	$(call eco-equivalence,$(D0_BUILD)/equiv,$(D0_BUILD)/final/$(DESIGN).v,$(D0_RTL_FILES),$(D0_BUILD)/synth/stages)

# ====================================================================
# Four-state reset check and scan shift on the routed netlist
# ====================================================================
d0-xcheck-netlist: d0-final
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(D0_BUILD)/final/$(DESIGN).v \
	    XCHECK_NETLIST_DIR=$(D0_BUILD)/xcheck_netlist

d0-scan-shift: d0-final
	$(MAKE) --no-print-directory scan-shift BUILD=$(D0_BUILD) SCAN_DIR=$(D0_CHECK_DIR)/scan_shift

# ====================================================================
# Feed points
# ====================================================================
# D0's grid is fitted to its own outline, so its feed points are its
# own, and the ones written from its final DEF must equal the committed
# file.
d0-power-sources: d0-final
	mkdir -p $(D0_BUILD)/power
	python3 scripts/power_sources.py $(D0_BUILD)/final/$(DESIGN).def $(D0_BUILD)/power/$(DESIGN)_d0_power.toml
	diff -q signoff/$(DESIGN)_d0_power.toml $(D0_BUILD)/power/$(DESIGN)_d0_power.toml
	echo 'D0 feed points equal the committed ones'

# A0's feed points in place of D0's must fail the comparison.
d0-power-sources-fault: d0-final
	mkdir -p $(D0_CHECK_DIR)/power_fault
	python3 scripts/power_sources.py $(D0_BUILD)/final/$(DESIGN).def $(D0_CHECK_DIR)/power_fault/$(DESIGN)_d0_power.toml
	if diff -q signoff/$(DESIGN)_power.toml $(D0_CHECK_DIR)/power_fault/$(DESIGN)_d0_power.toml; then \
	    echo "the feed point comparison passed A0's points for D0"; exit 1; fi
	echo "the feed point comparison refused A0's points for D0"

# ====================================================================
# Pin table
# ====================================================================
# The committed table must equal the one written again from A0's pins
# and D0's floorplan.
D0_REFERENCE_DEF ?= build/$(DESIGN)/final/$(DESIGN).def
D0_PIN_DIR       := $(D0_CHECK_DIR)/pins

d0-pins-table: b0-pins d0-floorplan
	mkdir -p $(D0_PIN_DIR)
	python3 scripts/d0_pins.py $(B0_PINS) $(D0_REFERENCE_DEF) $(D0_RESULTS)/2_floorplan.def $(D0_SRAM_LEFS) \
	    $(D0_PIN_DIR)/pins.tcl
	diff flow/d0/pins.tcl $(D0_PIN_DIR)/pins.tcl
	echo 'D0 pin table equals the one written from A0'

# A0's floorplan in place of D0's gives A0's pins, which the committed
# table must not equal.
d0-pins-table-fault: b0-pins
	mkdir -p $(D0_PIN_DIR)/fault
	python3 scripts/d0_pins.py $(B0_PINS) $(D0_REFERENCE_DEF) $(D0_REFERENCE_DEF) $(D0_SRAM_LEFS) \
	    $(D0_PIN_DIR)/fault/pins.tcl
	if diff -q flow/d0/pins.tcl $(D0_PIN_DIR)/fault/pins.tcl; then \
	    echo "the pin table comparison passed A0's pins"; exit 1; fi
	echo "the pin table comparison refused A0's pins"

# ====================================================================
# Outline in the integration notes
# ====================================================================
# The notes' D0 die and core, in um, must equal the final DEF's.
d0-outline-notes: d0-final
	python3 scripts/d0_outline_notes.py doc/integration.rst $(D0_BUILD)/final/$(DESIGN).def $(D0_FLOW_CONFIG)

d0-outline-notes-fault: d0-final
	mkdir -p $(D0_CHECK_DIR)/notes_fault
	sed 's/1610\.88/1616.16/g' doc/integration.rst > $(D0_CHECK_DIR)/notes_fault/integration.rst
	if python3 scripts/d0_outline_notes.py $(D0_CHECK_DIR)/notes_fault/integration.rst \
	    $(D0_BUILD)/final/$(DESIGN).def $(D0_FLOW_CONFIG) > $(D0_CHECK_DIR)/notes_fault/check.log 2>&1; then \
	    echo 'the outline check passed notes with another die'; exit 1; fi
	grep '^OUTLINE FAIL' $(D0_CHECK_DIR)/notes_fault/check.log
	echo 'the outline check caught notes with another die'
