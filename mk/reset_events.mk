# ====================================================================
# reset_events.mk : interrupt events across core resets
# ====================================================================
# A directed four-state bench (tests/reset_events) of the interface
# specification's reset rules for INT_STATUS, SUBFRAMES and apb_irq,
# with a path_sync pulse taken just before each reset, on the RTL of
# every revision (D0's is B0's), and a planted fault that it must
# catch.

.PHONY: reset-events reset-events-one reset-events-fault reset-events-fault-one

RESET_EVENTS_OUT   ?= $(CHECKS_DIR)/reset_events
RESET_EVENTS_FAULT := $(RESET_EVENTS_OUT)/fault
RESET_EVENTS_BAD   := tests/cases/reset_events_bad/sync_missed_unreset.patch

# One design file's RTL
reset-events-one:
	@test -n '$(RESET_EVENTS_DESIGN)' -a -n '$(RESET_EVENTS_DIR)'
	rm -rf $(RESET_EVENTS_DIR)
	$(call reset-events-check,$(RESET_EVENTS_DESIGN),$(RESET_EVENTS_DIR))

reset-events: design.json build/a1/a1/design.json $(B0_SRC)/design.json $(C0_SRC)/design.json
	$(MAKE) --no-print-directory reset-events-one RESET_EVENTS_DESIGN=design.json RESET_EVENTS_DIR=$(RESET_EVENTS_OUT)/a0
	$(MAKE) --no-print-directory reset-events-one RESET_EVENTS_DESIGN=build/a1/a1/design.json \
	    RESET_EVENTS_DIR=$(RESET_EVENTS_OUT)/a1
	$(MAKE) --no-print-directory reset-events-one RESET_EVENTS_DESIGN=$(B0_SRC)/design.json \
	    RESET_EVENTS_DIR=$(RESET_EVENTS_OUT)/b0
	$(MAKE) --no-print-directory reset-events-one RESET_EVENTS_DESIGN=$(C0_SRC)/design.json \
	    RESET_EVENTS_DIR=$(RESET_EVENTS_OUT)/c0

# The sync-missed event flop without its reset, in A0's RTL and in
# B0's, which C0 and D0 share: the power-up case reads it unknown, and a
# core reset just after a path_sync pulse leaves SYNC_MISSED set. Both
# must be reported on each.
reset-events-fault: $(B0_SRC)/design.json
	rm -rf $(RESET_EVENTS_FAULT)
	$(MAKE) --no-print-directory reset-events-fault-one RESET_EVENTS_SOURCE=. \
	    RESET_EVENTS_DIR=$(RESET_EVENTS_FAULT)/a0
	$(MAKE) --no-print-directory reset-events-fault-one RESET_EVENTS_SOURCE=$(B0_SRC) \
	    RESET_EVENTS_DIR=$(RESET_EVENTS_FAULT)/b0

# RESET_EVENTS_SOURCE holds the design file and the rtl folder it lists
reset-events-fault-one:
	@test -n '$(RESET_EVENTS_SOURCE)' -a -n '$(RESET_EVENTS_DIR)'
	mkdir -p $(RESET_EVENTS_DIR)
	cp -r $(RESET_EVENTS_SOURCE)/rtl $(RESET_EVENTS_DIR)/rtl
	patch -s -p1 --no-backup-if-mismatch -d $(RESET_EVENTS_DIR) < $(RESET_EVENTS_BAD)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [sys.argv[3] + "/rtl/" + f.rsplit("rtl/", 1)[-1] if "rtl/" in f else f for f in d["files"]]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' \
	    $(RESET_EVENTS_SOURCE)/design.json $(RESET_EVENTS_DIR)/design.json $(RESET_EVENTS_DIR)
	if $(MAKE) --no-print-directory reset-events-one RESET_EVENTS_DESIGN=$(RESET_EVENTS_DIR)/design.json \
	    RESET_EVENTS_DIR=$(RESET_EVENTS_DIR)/run; then \
	    echo 'the reset events check passed a planted fault'; exit 1; fi
	grep -q '^RESET EVENTS FAIL' $(RESET_EVENTS_DIR)/run/sim.log
	grep -q 'RESET EVENTS MISS power-up: INT_STATUS' $(RESET_EVENTS_DIR)/run/sim.log
	grep -q 'RESET EVENTS MISS core reset asserted .*: INT_STATUS 0x00000002' $(RESET_EVENTS_DIR)/run/sim.log
	missed=$$(sed -n 's/.*RESET EVENTS MISS \([^:]*\): .*/\1/p' $(RESET_EVENTS_DIR)/run/sim.log | sort -u | wc -l); \
	    cases=$$(grep -c '^RESET EVENTS CASE' $(RESET_EVENTS_DIR)/run/sim.log); \
	    echo "the reset events check caught the planted fault in $$missed of $$cases cases on $(RESET_EVENTS_SOURCE)/rtl"
