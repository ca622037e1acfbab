# ====================================================================
# b0_eco.mk : trial spare-flop ECO on the routed B0
# ====================================================================

.PHONY: b0-spare-eco b0-spare-eco-rtl b0-spare-eco-layout b0-spare-eco-prove-one b0-spare-eco-fault

B0_ECO_DIR      := build/b0_eco
B0_ECO_SOURCE   := build/b0/src
B0_ECO_BASE     := build/b0/sched/results/ihp-sg13g2/$(DESIGN)/base
B0_ECO_SYNTH    := build/b0/sched/synth/$(DESIGN).v
B0_ECO_PINS     := build/b0/sched/a0_pins.tcl
B0_ECO_PATCH    := b0/spare_flop.patch
B0_ECO_PROBE    := b0/spare_flop_probe.patch
B0_ECO_EDITS    := eco/b0_spare_flop.tcl
B0_ECO_FAULT    := tests/cases/b0_eco_bad/other_source.tcl
B0_ECO_VARIANT  := spare_flop
B0_ECO_FINAL    := $(B0_ECO_DIR)/final

# The routed B0 database is the default. A copy of another routed B0
# layout can stand in for it on the command line.
B0_ECO_DB  ?= $(B0_ECO_BASE)/6_final.odb
B0_ECO_SDC ?= $(B0_ECO_BASE)/6_1_fill.sdc

# ====================================================================
# Patched RTL copies
# ====================================================================
# The first copy is the RTL of the change. The second adds an output
# for the proof alone, because nothing reads the new register and the
# equivalence check leaves out what no output shows. The B0 sources
# are read as they stand and never rebuilt from here.
b0-spare-eco-rtl: $(B0_ECO_DIR)/src/design.json $(B0_ECO_DIR)/probe/design.json

B0_ECO_SOURCES = $(wildcard $(B0_ECO_SOURCE)/rtl/*.sv $(B0_ECO_SOURCE)/tb/*.sv $(B0_ECO_SOURCE)/model/*.sv)

define b0-eco-copy
test -s $(1)/design.json
rm -rf $(B0_ECO_DIR)/$(2)
mkdir -p $(B0_ECO_DIR)/$(2)
cp -r $(1)/rtl $(1)/tb $(1)/model $(B0_ECO_DIR)/$(2)/
patch -s -p1 --no-backup-if-mismatch -d $(B0_ECO_DIR)/$(2) < $(3)
sed 's|$(1)/|$(B0_ECO_DIR)/$(2)/|g' $(1)/design.json > $(B0_ECO_DIR)/$(2)/design.json
test -z "$$(grep -o '"build/[^"]*' $(B0_ECO_DIR)/$(2)/design.json | grep -v '"$(B0_ECO_DIR)/$(2)/')"
endef

$(B0_ECO_DIR)/src/design.json: $(B0_ECO_PATCH) $(B0_ECO_SOURCES)
	$(call b0-eco-copy,$(B0_ECO_SOURCE),src,$(B0_ECO_PATCH))

$(B0_ECO_DIR)/probe/design.json: $(B0_ECO_PROBE) $(B0_ECO_DIR)/src/design.json
	$(call b0-eco-copy,$(B0_ECO_DIR)/src,probe,$(B0_ECO_PROBE))

# ====================================================================
# Layout
# ====================================================================
# The A1 stage runs the edit script on the routed B0 database and
# reroutes the touched nets. It reads its database from A0_FINAL_ODB.
b0-spare-eco-layout: $(B0_ECO_FINAL)/$(DESIGN).v

$(B0_ECO_DIR)/layout/eco.odb: export ECO_MAX_SPARES = 2
$(B0_ECO_DIR)/layout/eco.odb: A0_FINAL_ODB = $(abspath $(B0_ECO_DB))
$(B0_ECO_DIR)/layout/eco.odb: $(B0_ECO_DB) $(A1_STAGE) $(B0_ECO_EDITS)
	rm -rf $(B0_ECO_DIR)/layout
	$(call eco-layout,$(B0_ECO_DIR)/layout,$(B0_ECO_EDITS))

# Extraction and the final report in a flow variant of its own, with
# the edited database as its filled stage. The report hook adds the
# setup and hold paths into the spare flop to the flow's own.
B0_ECO_FLOW_WORK = $(CURDIR)/$(B0_ECO_DIR)/flow
B0_ECO_RESULTS   = $(B0_ECO_FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(B0_ECO_VARIANT)
B0_ECO_FLOW      = $(MAKE) --no-print-directory -C $(B0_ECO_DIR)/flow -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config_b0.mk) \
    WORK_HOME=$(B0_ECO_FLOW_WORK) \
    SYNTH_NETLIST_FILES=$(abspath $(B0_ECO_SYNTH)) \
    NUM_CORES=$(FLOW_THREADS) SKIP_REPORT_METRICS=1 \
    $(LAYOUT_TOOLS)

$(B0_ECO_FINAL)/$(DESIGN).v: $(B0_ECO_DIR)/layout/eco.odb $(B0_ECO_SDC)
	rm -rf $(B0_ECO_DIR)/flow $(B0_ECO_FINAL)
	mkdir -p $(B0_ECO_RESULTS) $(B0_ECO_FINAL)
	cp $(B0_ECO_PINS) $(B0_ECO_FLOW_WORK)/a0_pins.tcl
	cp $(B0_ECO_DIR)/layout/eco.odb $(B0_ECO_RESULTS)/6_1_fill.odb
	cp $(B0_ECO_SDC) $(B0_ECO_RESULTS)/6_1_fill.sdc
	flop=$$(awk '$$1 == "flop" { print $$2 }' $(B0_ECO_DIR)/layout/spare_flop.txt); \
	    printf '%s\n' 'source $(abspath flow/final_post.tcl)' \
	    "report_checks -path_delay max -to [get_pins $$flop/D] -format full_clock_expanded -digits 3" \
	    "report_checks -path_delay min -to [get_pins $$flop/D] -format full_clock_expanded -digits 3" \
	    > $(B0_ECO_FLOW_WORK)/final_post.tcl
	$(B0_ECO_FLOW) FLOW_VARIANT=$(B0_ECO_VARIANT) POST_FINAL_REPORT_TCL=$(B0_ECO_FLOW_WORK)/final_post.tcl \
	    do-6_report > $(B0_ECO_DIR)/layout/final.log 2>&1 || { tail -20 $(B0_ECO_DIR)/layout/final.log; exit 1; }
	grep -E '^(worst slack|tns)|slack \((MET|VIOLATED)\)' $(B0_ECO_DIR)/layout/final.log
	for view in def spef; do cp $(B0_ECO_RESULTS)/6_final.$$view $(B0_ECO_FINAL)/$(DESIGN).$$view; done
	cp $(B0_ECO_DIR)/layout/spares.txt $(B0_ECO_DIR)/layout/nets.txt $(B0_ECO_DIR)/layout/spare_flop.txt $(B0_ECO_FINAL)/
	cp $(B0_ECO_RESULTS)/6_final.v $@

# ====================================================================
# Proof
# ====================================================================
# The netlist gets the same proof output as the RTL copy, driven from
# the spare flop's output net that the edit script recorded.
# $(1) proof folder, $(2) netlist, $(3) record of the edit script
define b0-eco-prove
mkdir -p $(1)
output=$$(awk '$$1 == "output" { print $$2 }' $(3)); \
    echo "$$output" | grep -q -E '^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?$$' \
    || { echo "spare flop output '$$output' is no plain net name"; exit 1; }; \
    sed -E -e 's/^module $(DESIGN) \(/module $(DESIGN) (spare_probe,\n    /' \
    -e '/^module $(DESIGN) /,/\);$$/{/\);$$/a\ output spare_probe;' -e '}' \
    -e "/^endmodule/i\\ assign spare_probe = $$output;" $(2) > $(basename $(2))_probe.v
test "$$(grep -c -E '^ (output|assign) spare_probe' $(basename $(2))_probe.v)" = 2
$(call eco-equivalence,$(1),$(basename $(2))_probe.v,$(call A1_RTL,$(B0_ECO_DIR)/probe/design.json))
$(call b0-eco-probe-compared,$(1))
endef

b0-spare-eco: $(B0_ECO_DIR)/equiv/equivalent

$(B0_ECO_DIR)/equiv/equivalent: $(B0_ECO_FINAL)/$(DESIGN).v $(B0_ECO_DIR)/probe/design.json
	$(call b0-eco-prove,$(B0_ECO_DIR)/equiv,$<,$(B0_ECO_FINAL)/spare_flop.txt)
	touch $@

# One ECO layout folder against the patched RTL, named on the command
# line, such as an edit-only run on a placed B0
b0-spare-eco-prove-one: $(B0_ECO_DIR)/probe/design.json
	$(call b0-eco-prove,$(B0_ECO_PROVE_DIR),$(B0_ECO_PROVE_LAYOUT)/eco.v,$(B0_ECO_PROVE_LAYOUT)/spare_flop.txt)

# ====================================================================
# Failing case
# ====================================================================
# The spare flop loads another bit of the elevation than the patched
# RTL, which the proof must find unequal at the proof output.
B0_ECO_FAULT_DIR := $(B0_ECO_DIR)/fault

b0-spare-eco-fault: export ECO_MAX_SPARES = 2
b0-spare-eco-fault: A0_FINAL_ODB = $(abspath $(B0_ECO_DB))
b0-spare-eco-fault: $(B0_ECO_DB) $(B0_ECO_DIR)/probe/design.json
	rm -rf $(B0_ECO_FAULT_DIR)
	$(call eco-layout,$(B0_ECO_FAULT_DIR)/layout,$(B0_ECO_EDITS) $(B0_ECO_FAULT))
	if $(MAKE) --no-print-directory b0-spare-eco-prove-one B0_ECO_PROVE_DIR=$(B0_ECO_FAULT_DIR)/equiv \
	    B0_ECO_PROVE_LAYOUT=$(B0_ECO_FAULT_DIR)/layout; then \
	    echo 'the equivalence check passed a spare flop loaded from the wrong bit'; exit 1; fi
	$(call b0-eco-probe-unequal,$(B0_ECO_FAULT_DIR)/equiv)
	echo 'the equivalence check caught the spare flop loaded from the wrong bit'
