# ====================================================================
# scan_gates.mk : clock gates' test inputs against the scan rule
# ====================================================================

.PHONY: scan-gates a1-scan-gates b0-scan-gates c0-scan-gates scan-gates-one scan-gates-fault

SCAN_GATES_OUT   ?= $(CHECKS_DIR)/scan_gates
SCAN_GATES_A0    := 46
SCAN_GATES_B0    := 70
SCAN_GATES_TITLE := New clock gates

# One revision's design file. SCAN_GATES_TABLE names the table of the
# specification that lists the gates on scan_en, if any.
scan-gates-one:
	@test -n '$(SCAN_GATES_DESIGN)' -a -n '$(SCAN_GATES_COUNT)' -a -n '$(SCAN_GATES_DIR)'
	rm -rf $(SCAN_GATES_DIR) && mkdir -p $(SCAN_GATES_DIR)
	SCAN_GATES_DIR=$(SCAN_GATES_DIR) SCAN_GATES_DESIGN=$(SCAN_GATES_DESIGN) SCAN_GATES_COUNT=$(SCAN_GATES_COUNT) \
	    SCAN_GATES_SPEC=doc/specification.rst SCAN_GATES_TABLE='$(SCAN_GATES_TABLE)' \
	    yosys -q -l $(SCAN_GATES_DIR)/check.log -c scripts/proofs/scan_gates.tcl > $(SCAN_GATES_DIR)/check.out 2>&1 \
	    || { grep -E 'SCAN GATES|ERROR' $(SCAN_GATES_DIR)/check.out; exit 1; }
	grep '^SCAN GATES PASS' $(SCAN_GATES_DIR)/check.out

scan-gates:
	$(MAKE) --no-print-directory scan-gates-one SCAN_GATES_DESIGN=design.json \
	    SCAN_GATES_COUNT=$(SCAN_GATES_A0) SCAN_GATES_DIR=$(SCAN_GATES_OUT)/a0

a1-scan-gates: build/a1/a1/design.json
	$(MAKE) --no-print-directory scan-gates-one SCAN_GATES_DESIGN=$< \
	    SCAN_GATES_COUNT=$(SCAN_GATES_A0) SCAN_GATES_DIR=$(SCAN_GATES_OUT)/a1

b0-scan-gates: $(B0_SRC)/design.json
	$(MAKE) --no-print-directory scan-gates-one SCAN_GATES_DESIGN=$< SCAN_GATES_TABLE='$(SCAN_GATES_TITLE)' \
	    SCAN_GATES_COUNT=$(SCAN_GATES_B0) SCAN_GATES_DIR=$(SCAN_GATES_OUT)/b0

c0-scan-gates: $(C0_SRC)/design.json
	$(MAKE) --no-print-directory scan-gates-one SCAN_GATES_DESIGN=$< SCAN_GATES_TABLE='$(SCAN_GATES_TITLE)' \
	    SCAN_GATES_COUNT=$(SCAN_GATES_B0) SCAN_GATES_DIR=$(SCAN_GATES_OUT)/c0

# ====================================================================
# Failing cases
# ====================================================================
# The planner's tables gate with its test input at 0, and slice 3's
# score gate on inverted scan_mode, each in a copy of the A0 RTL. The
# check must fail on both, naming the gate.
SCAN_GATES_CASES         := tables_gate_tied score_gate_inverted
SCAN_GATES_CELL_tables_gate_tied    := u_planner.u_tables_gate.u_cell
SCAN_GATES_CELL_score_gate_inverted := g_slice[3].u_slice.u_score_gate.u_cell

scan-gates-fault:
	for case in $(SCAN_GATES_CASES); do \
	    dir=$(SCAN_GATES_OUT)/fault/$$case; \
	    rm -rf $$dir && mkdir -p $$dir; \
	    cp -r rtl $$dir/rtl; \
	    patch -s -p1 --no-backup-if-mismatch -d $$dir < tests/cases/scan_gates_bad/$$case.patch; \
	    sed "s|\"rtl/|\"$$dir/rtl/|" design.json > $$dir/design.json; \
	    if $(MAKE) --no-print-directory scan-gates-one SCAN_GATES_DESIGN=$$dir/design.json \
	        SCAN_GATES_COUNT=$(SCAN_GATES_A0) SCAN_GATES_DIR=$$dir/check; then \
	        echo "the scan gate check passed $$case"; exit 1; fi; \
	done
	grep -F 'SCAN GATES FAULT: $(SCAN_GATES_CELL_tables_gate_tied) SCE on neither scan port' \
	    $(SCAN_GATES_OUT)/fault/tables_gate_tied/check/check.out
	grep -F 'SCAN GATES FAULT: $(SCAN_GATES_CELL_tables_gate_tied) can stop the clock in shift' \
	    $(SCAN_GATES_OUT)/fault/tables_gate_tied/check/check.out
	grep -F 'SCAN GATES FAULT: $(SCAN_GATES_CELL_score_gate_inverted) SCE on neither scan port' \
	    $(SCAN_GATES_OUT)/fault/score_gate_inverted/check/check.out
	grep -F 'SCAN GATES FAULT: $(SCAN_GATES_CELL_score_gate_inverted) can stop the clock in shift' \
	    $(SCAN_GATES_OUT)/fault/score_gate_inverted/check/check.out
	echo 'the scan gate check failed on both planted cases, as it must'
