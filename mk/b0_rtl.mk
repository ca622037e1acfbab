# ====================================================================
# b0_rtl.mk : B0 power patch, enable rates, gate list and proof
# ====================================================================

.PHONY: b0-rtl b0-enables b0-enables-b0 b0-gates b0-gates-fault b0-proof b0-proof-fault

B0_DIR       := build/b0
B0_A1        := build/a1/a1
B0_SRC       := $(B0_DIR)/src
B0_PATCH     := b0/power.patch
B0_THREADS   := 4
B0_MIN_FLOPS := 8
B0_BENCH      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["bench"]["files"]))')

# ====================================================================
# Patched RTL copy
# ====================================================================
# A1's copy with the power patch on its RTL. The testbench, model and
# bench runs are A1's.
b0-rtl: $(B0_SRC)/design.json

$(B0_SRC)/design.json: $(B0_PATCH) $(B0_A1)/design.json eco/a1_design.py
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)
	cp -r $(B0_A1)/rtl $(B0_A1)/tb $(B0_A1)/model $(B0_SRC)/
	patch -s -p1 --no-backup-if-mismatch -d $(B0_SRC) < $(B0_PATCH)
	test -z "$$(cd $(B0_SRC) && diff -rq $(CURDIR)/$(B0_A1)/tb tb; diff -rq $(CURDIR)/$(B0_A1)/model model)"
	python3 eco/a1_design.py design.json $(B0_SRC) $@ $(A1_RUNS_a1)
	cmp -s <(sed 's|$(B0_SRC)/|$(B0_A1)/|' $@) $(B0_A1)/design.json

# ====================================================================
# Enable rates in the workload
# ====================================================================
# Every clock gate and every register enable group of a design file,
# counted in the workload run of the sign-off's activity (seed 1).
define b0-measure
	rm -rf $(1) && mkdir -p $(1)
	python3 scripts/power/groups.py prepare $(1) $(2)/design.json
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
	    --Mdir $(1)/obj --top-module sched_tb -o bench -j $(B0_THREADS) -I$(2)/model -I$(2)/tb \
	    scripts/power/cells.sv $(SRAM_MODELS) $(1)/enables.v $(call B0_BENCH,$(2)/design.json) \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	$(1)/obj/bench $(POWER_WORKLOAD) +enable_counts=$(1)/counts.txt \
	    > $(1)/run.log 2>&1 || { tail -20 $(1)/run.log; exit 1; }
	grep -q '^BENCH PASS' $(1)/run.log || { tail -20 $(1)/run.log; exit 1; }
	grep '^workload:' $(1)/run.log
	python3 scripts/power/groups.py collect $(1) $(1)/counts.txt $(B0_MIN_FLOPS)
endef

b0-enables: $(B0_A1)/design.json
	$(call b0-measure,$(B0_DIR)/measure/a1,$(B0_A1))
	cat $(B0_DIR)/measure/a1/groups.rst

# The same count on B0, which gives each new gate its own rate
b0-enables-b0: $(B0_SRC)/design.json
	$(call b0-measure,$(B0_DIR)/measure/b0,$(B0_SRC))

# ====================================================================
# Gate list
# ====================================================================
# Every gate that B0 adds to A1, with its enable and flops, against the
# load enables that those flops have in A1
B0_GATES := $(B0_DIR)/gates

b0-gates: $(B0_SRC)/design.json
	rm -rf $(B0_GATES)/list && mkdir -p $(B0_GATES)/list
	python3 scripts/b0_gates.py --reference $(B0_A1)/design.json --design $(B0_SRC)/design.json \
	    --out $(B0_GATES)/list --min-flops $(B0_MIN_FLOPS) | tee $(B0_GATES)/list/gates.log
	cat $(B0_GATES)/list/gates.rst

# The interrupt enables moved onto the POWER gate, which then serves
# two enables and must fail (the failing case of the design review)
b0-gates-fault: $(B0_SRC)/design.json
	rm -rf $(B0_GATES)/fault && mkdir -p $(B0_GATES)/fault
	cp -r $(B0_SRC)/rtl $(B0_GATES)/fault/
	patch -s -p1 --no-backup-if-mismatch -d $(B0_GATES)/fault < tests/cases/b0_gates_bad/shared_gate.patch
	sed 's|$(B0_SRC)/rtl/|$(B0_GATES)/fault/rtl/|' $(B0_SRC)/design.json > $(B0_GATES)/fault/design.json
	if python3 scripts/b0_gates.py --reference $(B0_A1)/design.json --design $(B0_GATES)/fault/design.json \
	    --out $(B0_GATES)/fault/list --min-flops $(B0_MIN_FLOPS) > $(B0_GATES)/fault/gates.log 2>&1; then \
	    echo 'the gate list passed a gate that serves two enables'; exit 1; fi
	grep '^GATES FAIL: Register file u_power_gate: serves two enables' $(B0_GATES)/fault/gates.log
	echo 'the gate list failed on the shared gate, as it must'

# ====================================================================
# Proof against A1
# ====================================================================
# Each unit that the patch changes, A1 against B0, with every clock gate
# modelled as a load enable and the new test input at 0. The other files
# must equal A1's, and the top level may differ only by scan_en.
B0_PROOF      := $(B0_DIR)/proof
B0_COLUMNS    := $(shell echo $$(( $$(sed -n 's/^ *parameter int CANDIDATES *= *\([0-9]*\).*/\1/p' rtl/sched.sv) / 4 )))
B0_UNITS      := regs frame ingest pathq slice0 slice1 slice2 slice3
B0_UNIT_regs   := sched_regs
B0_UNIT_frame  := sched_frame
B0_UNIT_ingest := sched_ingest
B0_UNIT_pathq  := sched_pathq
B0_UNIT_slice0 := sched_slice --parameter COLUMNS=$(B0_COLUMNS) --parameter SLICE=0
B0_UNIT_slice1 := sched_slice --parameter COLUMNS=$(B0_COLUMNS) --parameter SLICE=1
B0_UNIT_slice2 := sched_slice --parameter COLUMNS=$(B0_COLUMNS) --parameter SLICE=2
B0_UNIT_slice3 := sched_slice --parameter COLUMNS=$(B0_COLUMNS) --parameter SLICE=3
B0_PROVED     := sched_regs sched_frame sched_ingest sched_pathq sched_slice

# One unit of B0_PROOF_DESIGN against A1
$(B0_PROOF)/%.pass:
	@test -n '$(B0_COLUMNS)' -a -n '$(B0_UNIT_$*)'
	rm -rf $(B0_PROOF)/$* && mkdir -p $(B0_PROOF)/$*
	python3 b0/b0_proof.py --reference $(B0_A1)/design.json --design $(B0_PROOF_DESIGN) \
	    --unit $(B0_UNIT_$*) --out $(B0_PROOF)/$* > $(B0_PROOF)/$*/result.txt 2>&1; \
	    status=$$?; cat $(B0_PROOF)/$*/result.txt; exit $$status
	touch $@

b0-proof: B0_PROOF_DESIGN = $(B0_SRC)/design.json
b0-proof: $(B0_SRC)/design.json
	rm -rf $(B0_PROOF) && mkdir -p $(B0_PROOF)
	@for file in $(B0_SRC)/rtl/*.sv; do \
	    name=$$(basename $$file .sv); \
	    if cmp -s $$file $(B0_A1)/rtl/$$name.sv; then continue; fi; \
	    case ' $(B0_PROVED) ' in *" $$name "*) continue;; esac; \
	    if [ $$name = sched ] && ! diff $(B0_A1)/rtl/sched.sv $$file | grep '^[<>]' \
	        | grep -qvE '^> +\.scan_en +\(scan_en\),$$'; then continue; fi; \
	    echo "PROOF FAIL: $$name differs from A1 and is not proved"; exit 1; \
	done
	$(MAKE) --no-print-directory -j $(B0_THREADS) B0_PROOF_DESIGN=$(B0_PROOF_DESIGN) \
	    $(foreach unit,$(B0_UNITS),$(B0_PROOF)/$(unit).pass)
	echo 'B0 PROOF PASS: every changed unit equals A1 with its gates as load enables and scan_en at 0'

# The second output register of the path queue gated on a wider enable
# than its own, which the proof must find
b0-proof-fault: $(B0_SRC)/design.json
	rm -rf $(B0_PROOF)/fault && mkdir -p $(B0_PROOF)/fault
	cp -r $(B0_SRC)/rtl $(B0_PROOF)/fault/
	patch -s -p1 --no-backup-if-mismatch -d $(B0_PROOF)/fault < tests/cases/b0_proof_bad/wrong_enable.patch
	sed 's|$(B0_SRC)/rtl/|$(B0_PROOF)/fault/rtl/|' $(B0_SRC)/design.json > $(B0_PROOF)/fault/design.json
	if $(MAKE) --no-print-directory B0_PROOF=$(B0_PROOF)/fault B0_PROOF_DESIGN=$(B0_PROOF)/fault/design.json \
	    $(B0_PROOF)/fault/pathq.pass; then echo 'the proof passed a wrong enable'; exit 1; fi
	grep '^PROOF FAIL: sched_pathq: [0-9]* of [0-9]* register and output bits unproven' $(B0_PROOF)/fault/pathq/result.txt
	echo 'the proof failed on the wrong enable, as it must'
