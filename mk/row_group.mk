# ====================================================================
# row_group.mk : slice 0's row group mutant proved without effect
# ====================================================================

.PHONY: row-group-proof row-group-proof-fault

ROW_GROUP_OUT     ?= $(CHECKS_DIR)/row_group
ROW_GROUP_COLUMNS := $(shell echo $$(( $$(sed -n 's/^ *parameter int CANDIDATES *= *\([0-9]*\).*/\1/p' rtl/sched.sv) / 4 )))
ROW_GROUP_THREADS := 4
ROW_GROUP_REVS    := a0 a1 b0 c0
ROW_GROUP_UNITS   := planner slice0 slice1 slice2 slice3 choice
ROW_GROUP_RTL_a0  := rtl
ROW_GROUP_RTL_a1  := build/a1/a1/rtl
ROW_GROUP_RTL_b0  := $(B0_SRC)/rtl
ROW_GROUP_RTL_c0  := $(C0_SRC)/rtl

ROW_GROUP_UNIT_planner := --unit planner --parameter COLUMNS=$(ROW_GROUP_COLUMNS)
ROW_GROUP_UNIT_slice0  := --unit slice --parameter COLUMNS=$(ROW_GROUP_COLUMNS) --parameter SLICE=0
ROW_GROUP_UNIT_slice1  := --unit slice --parameter COLUMNS=$(ROW_GROUP_COLUMNS) --parameter SLICE=1
ROW_GROUP_UNIT_slice2  := --unit slice --parameter COLUMNS=$(ROW_GROUP_COLUMNS) --parameter SLICE=2
ROW_GROUP_UNIT_slice3  := --unit slice --parameter COLUMNS=$(ROW_GROUP_COLUMNS) --parameter SLICE=3

# Window row whose term loses bit 2 in the planner's probe
ROW_GROUP_ROW ?= 3

# The planner or a slice of a revision, named REVISION-UNIT
$(ROW_GROUP_OUT)/%.pass:
	@test -n '$(ROW_GROUP_COLUMNS)' -a -n '$(ROW_GROUP_UNIT_$(lastword $(subst -, ,$*)))'
	rm -rf $(ROW_GROUP_OUT)/$* && mkdir -p $(ROW_GROUP_OUT)/$*
	python3 scripts/proofs/row_group_proof.py --rtl $(ROW_GROUP_RTL_$(firstword $(subst -, ,$*))) \
	    $(ROW_GROUP_UNIT_$(lastword $(subst -, ,$*))) --row $(ROW_GROUP_ROW) --out $(ROW_GROUP_OUT)/$* \
	    > $(ROW_GROUP_OUT)/$*/result.txt 2>&1; status=$$?; cat $(ROW_GROUP_OUT)/$*/result.txt; exit $$status
	touch $@

# The choice of four of a revision, from its own select
$(ROW_GROUP_OUT)/%-choice.pass:
	@test -n '$(ROW_GROUP_RTL_$*)'
	rm -rf $(ROW_GROUP_OUT)/$*-choice && mkdir -p $(ROW_GROUP_OUT)/$*-choice
	yosys -q -l $(ROW_GROUP_OUT)/$*-choice/choice.log \
	    -p 'read_slang --top choice_check $(ROW_GROUP_RTL_$*)/sched_select.sv scripts/proofs/choice_check.sv' \
	    -p 'hierarchy -top choice_check; proc; flatten; chformal -lower; opt_clean; sat -prove-asserts -verify' \
	    > /dev/null 2>&1 \
	    || { echo 'ROW GROUP PROOF FAIL: the choice of four depends on an illegal key'"'"'s score'; exit 1; }
	grep -q 'SAT proof finished - no model found: SUCCESS' $(ROW_GROUP_OUT)/$*-choice/choice.log
	echo 'ROW GROUP PROOF PASS: the choice of four is blind to an illegal key'"'"'s score'
	touch $@

row-group-proof: build/a1/a1/design.json $(B0_SRC)/design.json $(C0_SRC)/design.json
	rm -rf $(ROW_GROUP_OUT) && mkdir -p $(ROW_GROUP_OUT)
	$(MAKE) --no-print-directory -j $(ROW_GROUP_THREADS) \
	    $(foreach rev,$(ROW_GROUP_REVS),$(foreach unit,$(ROW_GROUP_UNITS),$(ROW_GROUP_OUT)/$(rev)-$(unit).pass))
	echo 'ROW GROUP PROOF PASS: on A0, A1, B0 and C0 slice 0 reads the mutant'"'"'s row group only for an illegal row'

# ====================================================================
# Failing cases
# ====================================================================
# Bit 2 of window row 2's term, which a legal row reads; a slice whose
# keys ignore the row mask; a choice that ignores the legal bit. Each
# proof must fail on its case.
ROW_GROUP_FAULT := $(ROW_GROUP_OUT)_fault

row-group-proof-fault:
	rm -rf $(ROW_GROUP_FAULT) && mkdir -p $(ROW_GROUP_FAULT)/rtl
	cp rtl/*.sv $(ROW_GROUP_FAULT)/rtl/
	patch -s -p1 --no-backup-if-mismatch -d $(ROW_GROUP_FAULT) < tests/cases/row_group_proof_bad/key_without_row.patch
	patch -s -p1 --no-backup-if-mismatch -d $(ROW_GROUP_FAULT) < tests/cases/row_group_proof_bad/choice_without_legal.patch
	if $(MAKE) --no-print-directory ROW_GROUP_OUT=$(ROW_GROUP_FAULT) ROW_GROUP_ROW=2 \
	    $(ROW_GROUP_FAULT)/a0-planner.pass; then echo 'the planner proof passed window row 2'; exit 1; fi
	grep '^ROW GROUP PROOF FAIL: FAIL, sched_planner' $(ROW_GROUP_FAULT)/a0-planner/result.txt
	if $(MAKE) --no-print-directory ROW_GROUP_OUT=$(ROW_GROUP_FAULT) ROW_GROUP_RTL_a0=$(ROW_GROUP_FAULT)/rtl \
	    $(ROW_GROUP_FAULT)/a0-slice0.pass; then echo 'the slice proof passed keys without the row mask'; exit 1; fi
	grep '^ROW GROUP PROOF FAIL: FAIL, sched_slice' $(ROW_GROUP_FAULT)/a0-slice0/result.txt
	if $(MAKE) --no-print-directory ROW_GROUP_OUT=$(ROW_GROUP_FAULT) ROW_GROUP_RTL_a0=$(ROW_GROUP_FAULT)/rtl \
	    $(ROW_GROUP_FAULT)/a0-choice.pass; then echo 'the choice check passed a choice without the legal bit'; exit 1; fi
	grep -q 'SAT proof finished - model found: FAIL' $(ROW_GROUP_FAULT)/a0-choice/choice.log
	echo 'the row group proofs failed on all three planted cases, as they must'
