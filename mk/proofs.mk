# ====================================================================
# proofs.mk : planner clamp constant proved without effect
# ====================================================================

.PHONY: clamp-proof clamp-proof-fault clamp-proof-one

PROOF_DIR     ?= build/checks/clamp_proof
PROOF_A1_RTL  ?= build/a1/a1
PROOF_COLUMNS := $(shell echo $$(( $$(sed -n 's/^ *parameter int CANDIDATES *= *\([0-9]*\).*/\1/p' rtl/sched.sv) / 4 )))
PROOF_CLAMP   := if (fall_target_el < 0) begin

# The planner of PROOF_RTL against a copy whose fallback clamps its
# elevation target below PROOF_CONSTANT in place of 0
clamp-proof-one:
	@test -n '$(PROOF_COLUMNS)' -a -n '$(PROOF_RTL)' -a -n '$(PROOF_CONSTANT)' -a -n '$(PROOF_ONE_DIR)'
	rm -rf $(PROOF_ONE_DIR) && mkdir -p $(PROOF_ONE_DIR)
	test "$$(grep -cF '$(PROOF_CLAMP)' $(PROOF_RTL)/sched_planner.sv)" = 1 || { echo 'no single lower clamp in $(PROOF_RTL)'; exit 1; }
	sed 's/^module sched_planner /module planner_gold /' $(PROOF_RTL)/sched_planner.sv > $(PROOF_ONE_DIR)/gold.sv
	sed -e 's/^module sched_planner /module planner_gate /' \
	    -e 's/if (fall_target_el < 0) begin/if (fall_target_el < $(PROOF_CONSTANT)) begin/' \
	    $(PROOF_RTL)/sched_planner.sv > $(PROOF_ONE_DIR)/gate.sv
	test "$$(diff $(PROOF_ONE_DIR)/gold.sv $(PROOF_ONE_DIR)/gate.sv | grep -c '^>')" = 2
	PROOF_DIR=$(PROOF_ONE_DIR) PROOF_RTL=$(PROOF_RTL) PROOF_COLUMNS=$(PROOF_COLUMNS) \
	    yosys -q -l $(PROOF_ONE_DIR)/prove.log -c scripts/proofs/planner_equiv.tcl > /dev/null 2>&1 \
	    || { grep -m3 -E 'ERROR|unproven' $(PROOF_ONE_DIR)/prove.log; exit 1; }
	grep -q 'Equivalence successfully proven' $(PROOF_ONE_DIR)/prove.log

# A1 planner from the patched copy of make a1-rtl
clamp-proof: $(PROOF_A1_RTL)/design.json
	$(MAKE) --no-print-directory clamp-proof-one PROOF_RTL=rtl PROOF_CONSTANT=1 PROOF_ONE_DIR=$(PROOF_DIR)/a0
	$(MAKE) --no-print-directory clamp-proof-one PROOF_RTL=$(PROOF_A1_RTL)/rtl PROOF_CONSTANT=1 PROOF_ONE_DIR=$(PROOF_DIR)/a1
	echo 'CLAMP PROOF PASS: the lower elevation clamp below 1 equals the clamp below 0 on A0 and A1'

# Below 2, a target of row 1 clamps to row 0, so the proof must fail
clamp-proof-fault:
	if $(MAKE) --no-print-directory clamp-proof-one PROOF_RTL=rtl PROOF_CONSTANT=2 PROOF_ONE_DIR=$(PROOF_DIR)/fault; then \
	    echo 'the clamp proof passed a clamp that differs'; exit 1; fi
	grep -q 'Found [0-9]* unproven' $(PROOF_DIR)/fault/prove.log
	echo 'the clamp proof failed on the clamp below 2, as it must'
