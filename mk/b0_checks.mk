# ====================================================================
# b0_checks.mk : equivalence and reset checks of B0
# ====================================================================

.PHONY: b0-equiv b0-xcheck b0-xcheck-netlist b0-power-sources

# ====================================================================
# Routed netlist against the B0 RTL
# ====================================================================
# B0 is synthesized from its own RTL, so its synthesis stages serve as
# hints, as A0's do for A0.
b0-equiv: b0-final
	$(call eco-equivalence,$(B0_BUILD)/equiv,$(B0_BUILD)/final/$(DESIGN).v,$(B0_RTL_FILES),$(B0_BUILD)/synth/stages)

# ====================================================================
# Four-state reset checks
# ====================================================================
# The RTL check takes B0's copy of every source file. The netlist check
# runs on the routed B0 netlist.
b0-xcheck: $(B0_DESIGN)
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(dir $(B0_DESIGN))rtl XCHECK_DIR=$(B0_BUILD)/xcheck

b0-xcheck-netlist: b0-final
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(B0_BUILD)/final/$(DESIGN).v \
	    XCHECK_NETLIST_DIR=$(B0_BUILD)/xcheck_netlist

# ====================================================================
# Feed points
# ====================================================================
# B0 keeps A0's grid, so the feed points written from its final DEF
# must equal the committed ones that both configurations include.
b0-power-sources: b0-final
	mkdir -p $(B0_BUILD)/power
	python3 scripts/power_sources.py $(B0_BUILD)/final/$(DESIGN).def $(B0_BUILD)/power/sched_power.toml
	diff -q signoff/sched_power.toml $(B0_BUILD)/power/sched_power.toml
	echo 'B0 feed points equal the committed ones'
