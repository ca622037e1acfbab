# ====================================================================
# c0_rtl.mk : C0 speed patch and its proof against B0
# ====================================================================

.PHONY: c0-rtl c0-proof c0-proof-fault

C0_SRC      := build/c0/src
C0_B0_SRC   := build/b0/src
C0_PATCH    := c0/speed.patch
C0_THREADS  := 4

# ====================================================================
# Patched RTL copy
# ====================================================================
# B0's copy with the speed patch on its RTL. The testbench, model and
# bench runs are B0's, which are A1's.
c0-rtl: $(C0_SRC)/design.json

$(C0_SRC)/design.json: $(C0_PATCH) $(C0_B0_SRC)/design.json c0/c0_design.py
	rm -rf $(C0_SRC)
	mkdir -p $(C0_SRC)
	cp -r $(C0_B0_SRC)/rtl $(C0_B0_SRC)/tb $(C0_B0_SRC)/model $(C0_SRC)/
	patch -s -p1 --no-backup-if-mismatch -d $(C0_SRC) < $(C0_PATCH)
	test -z "$$(cd $(C0_SRC) && diff -rq $(CURDIR)/$(C0_B0_SRC)/tb tb; diff -rq $(CURDIR)/$(C0_B0_SRC)/model model)"
	python3 c0/c0_design.py $(C0_B0_SRC)/design.json $(C0_B0_SRC) $(C0_SRC) $@

# ====================================================================
# Proof against B0
# ====================================================================
# The patch keeps every register and changes only the logic between
# them, in the scorer and the select. Each changed module is proved
# equal to B0's as it stands, the select at both sizes in use, so that
# every unit that instantiates them keeps B0's function. Every other
# file must equal B0's.
C0_PROOF        := build/c0/proof
C0_UNITS        := scorer select8 select4
C0_UNIT_scorer  := sched_scorer
C0_UNIT_select8 := sched_select --parameter ENTRIES=8
C0_UNIT_select4 := sched_select --parameter ENTRIES=4
C0_PROVED       := sched_scorer sched_select

$(C0_PROOF)/%.pass:
	@test -n '$(C0_UNIT_$*)'
	rm -rf $(C0_PROOF)/$* && mkdir -p $(C0_PROOF)/$*
	python3 b0/b0_proof.py --reference $(C0_B0_SRC)/design.json --design $(C0_PROOF_DESIGN) \
	    --unit $(C0_UNIT_$*) --out $(C0_PROOF)/$* > $(C0_PROOF)/$*/result.txt 2>&1; \
	    status=$$?; cat $(C0_PROOF)/$*/result.txt; exit $$status
	touch $@

c0-proof: C0_PROOF_DESIGN = $(C0_SRC)/design.json
c0-proof: $(C0_SRC)/design.json
	rm -rf $(C0_PROOF) && mkdir -p $(C0_PROOF)
	@for file in $(C0_SRC)/rtl/*.sv; do \
	    name=$$(basename $$file .sv); \
	    if cmp -s $$file $(C0_B0_SRC)/rtl/$$name.sv; then continue; fi; \
	    case ' $(C0_PROVED) ' in *" $$name "*) continue;; esac; \
	    echo "PROOF FAIL: $$name differs from B0 and is not proved"; exit 1; \
	done
	$(MAKE) --no-print-directory -j $(C0_THREADS) C0_PROOF_DESIGN=$(C0_PROOF_DESIGN) \
	    $(foreach unit,$(C0_UNITS),$(C0_PROOF)/$(unit).pass)
	echo 'C0 PROOF PASS: the scorer and the select equal B0'"'"'s, and every other file is B0'"'"'s'

# One bit of the prefix adder's carry taken from the wrong prefix
# level, which the proof must find
c0-proof-fault: $(C0_SRC)/design.json
	rm -rf $(C0_PROOF)/fault && mkdir -p $(C0_PROOF)/fault
	cp -r $(C0_SRC)/rtl $(C0_PROOF)/fault/
	patch -s -p1 --no-backup-if-mismatch -d $(C0_PROOF)/fault < tests/cases/c0_proof_bad/carry_level.patch
	sed 's|$(C0_SRC)/rtl/|$(C0_PROOF)/fault/rtl/|' $(C0_SRC)/design.json > $(C0_PROOF)/fault/design.json
	if $(MAKE) --no-print-directory C0_PROOF=$(C0_PROOF)/fault C0_PROOF_DESIGN=$(C0_PROOF)/fault/design.json \
	    $(C0_PROOF)/fault/scorer.pass; then echo 'the proof passed a wrong carry'; exit 1; fi
	grep '^PROOF FAIL: sched_scorer: ' $(C0_PROOF)/fault/scorer/result.txt
	echo 'the proof failed on the wrong carry, as it must'
