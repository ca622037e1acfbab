# ====================================================================
# c0_checks.mk : equivalence, reset, scan, feed point and gate checks of C0
# ====================================================================

.PHONY: c0-equiv c0-fold-fault c0-xcheck c0-xcheck-netlist c0-power-sources c0-scan-shift c0-gates

# ====================================================================
# Routed netlist against the C0 RTL
# ====================================================================
# The clock tree stage copies the clock gates whose registers spread
# wide, and the checker can't pair a copy with the RTL's one gate. Each
# copy is folded back onto its original in a copy of the netlist, which
# is refused unless the copy is the same cell with the original's
# enable, test input and clock through buffers alone; the folded
# netlist is then proved equal to the RTL. The netlist synthesized from
# the RTL holds no copy.
C0_FOLD_DIR  = $(C0_BUILD)/fold

c0-equiv: c0-final
	rm -rf $(C0_FOLD_DIR) && mkdir -p $(C0_FOLD_DIR)
	python3 scripts/c0/fold_gate_copies.py $(C0_BUILD)/final/$(DESIGN).v $(C0_FOLD_DIR)/$(DESIGN).v
	$(call eco-equivalence,$(C0_BUILD)/equiv,$(C0_FOLD_DIR)/$(DESIGN).v,$(C0_RTL_FILES),$(C0_BUILD)/synth/stages)

# One copy moved onto the path queue's read enable, which the fold must
# refuse
c0-fold-fault: c0-final
	rm -rf $(C0_FOLD_DIR)/fault && mkdir -p $(C0_FOLD_DIR)/fault
	python3 tests/cases/fold_bad/other_enable.py $(C0_BUILD)/final/$(DESIGN).v $(C0_FOLD_DIR)/fault/bad.v
	if python3 scripts/c0/fold_gate_copies.py $(C0_FOLD_DIR)/fault/bad.v $(C0_FOLD_DIR)/fault/$(DESIGN).v \
	    > $(C0_FOLD_DIR)/fault/fold.log; then echo 'the fold passed a copy on another enable'; exit 1; fi
	grep '^FOLD FAIL: .* GATE comes from' $(C0_FOLD_DIR)/fault/fold.log
	echo 'the fold refused the copy on another enable'

# ====================================================================
# Four-state reset checks
# ====================================================================
c0-xcheck: c0-rtl
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(dir $(C0_DESIGN))rtl XCHECK_DIR=$(C0_BUILD)/xcheck

c0-xcheck-netlist: c0-final
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(C0_BUILD)/final/$(DESIGN).v \
	    XCHECK_NETLIST_DIR=$(C0_BUILD)/xcheck_netlist

# ====================================================================
# Feed points
# ====================================================================
# C0 keeps A0's grid, so the feed points written from its final DEF
# must equal the committed ones that every configuration includes.
c0-power-sources: c0-final
	mkdir -p $(C0_BUILD)/power
	python3 scripts/power_sources.py $(C0_BUILD)/final/$(DESIGN).def $(C0_BUILD)/power/sched_power.toml
	diff -q signoff/sched_power.toml $(C0_BUILD)/power/sched_power.toml
	echo 'C0 feed points equal the committed ones'

# ====================================================================
# Scan shift
# ====================================================================
c0-scan-shift: c0-final
	$(MAKE) --no-print-directory scan-shift BUILD=$(C0_BUILD) SCAN_DIR=$(C0_CHECK_DIR)/scan_shift

# ====================================================================
# Clock gates kept from B0
# ====================================================================
# The gate list of C0 against A1 must equal B0's, gate for gate, with
# the same enables and flops.
C0_GATES := build/c0/gates

c0-gates: c0-rtl b0-gates
	rm -rf $(C0_GATES) && mkdir -p $(C0_GATES)
	python3 scripts/b0_gates.py --reference $(B0_A1)/design.json --design $(C0_SRC)/design.json \
	    --out $(C0_GATES) --min-flops $(B0_MIN_FLOPS) > $(C0_GATES)/gates.log 2>&1 \
	    || { cat $(C0_GATES)/gates.log; exit 1; }
	diff $(B0_GATES)/list/gates.rst $(C0_GATES)/gates.rst
	echo 'C0 keeps every B0 gate, with its enable and flops'
