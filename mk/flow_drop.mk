# ====================================================================
# flow_drop.mk : supply drop at the feed points, flow and workload power
# ====================================================================

.PHONY: flow-drop flow-drop-fault flow-drop-one

DROP_DIR     ?= build/flow_drop
DROP_BUILD   ?= build
DROP_SIGNOFF ?= build/signoff/$(DESIGN)
DROP_NETS    := VDD 1.2 VSS 0.0

# Filled database and configuration of each revision, and the suffix of
# its sign-off folder. The release build's sign-off folders are named
# rel_sched*, so DROP_SIGNOFF may point there.
DROP_REVISIONS := a0 a1 b0 c0 d0
DROP_FILL_a0   = $(DROP_BUILD)/$(DESIGN)/results/ihp-sg13g2/$(DESIGN)/base
DROP_FILL_a1   = $(DROP_BUILD)/a1/flow/results/ihp-sg13g2/$(DESIGN)/eco_a1
DROP_FILL_b0   = $(DROP_BUILD)/b0/$(DESIGN)/results/ihp-sg13g2/$(DESIGN)/base
DROP_FILL_c0   = $(DROP_BUILD)/c0/$(DESIGN)/results/ihp-sg13g2/$(DESIGN)/base
DROP_FILL_d0   = $(DROP_BUILD)/d0/$(DESIGN)/results/ihp-sg13g2/$(DESIGN)/base
DROP_CONFIG_a0 := flow/config.mk
DROP_CONFIG_a1 := flow/config.mk
DROP_CONFIG_b0 := flow/config_b0.mk
DROP_CONFIG_c0 := flow/config_c0.mk
DROP_CONFIG_d0 := flow/config_d0.mk
DROP_SUFFIX_a0 :=
DROP_SUFFIX_a1 := _a1
DROP_SUFFIX_b0 := _b0
DROP_SUFFIX_c0 := _c0
DROP_SUFFIX_d0 := _d0

# Feed points of each revision. D0's grid is fitted to its own outline.
DROP_POWER_a0  := signoff/$(DESIGN)_power.toml
DROP_POWER_a1  := signoff/$(DESIGN)_power.toml
DROP_POWER_b0  := signoff/$(DESIGN)_power.toml
DROP_POWER_c0  := signoff/$(DESIGN)_power.toml
DROP_POWER_d0  := signoff/$(DESIGN)_d0_power.toml

# The workload's power is the sign-off's: typical cells, its own macro
# views, parasitics, port loads and pin activity.
DROP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
DROP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(DROP_SIGNOFF)$(1)/power/macro0.lib $(DROP_SIGNOFF)$(1)/power/macro1.lib

# ====================================================================
# Flow power
# ====================================================================
# The flow's final report runs again on a copy of the filled database,
# with the hooks of the checkout. Its DEF must equal the one beside the
# database, since neither hook may change the layout.
define drop-flow
	rm -rf $(DROP_DIR)/$(1) && mkdir -p $(DROP_DIR)/$(1)/flow/results/ihp-sg13g2/$(DESIGN)/base
	test -s $(DROP_FILL_$(1))/6_1_fill.odb && test -s $(DROP_FILL_$(1))/6_final.def
	cp $(DROP_FILL_$(1))/6_1_fill.odb $(DROP_FILL_$(1))/6_1_fill.sdc $(DROP_DIR)/$(1)/flow/results/ihp-sg13g2/$(DESIGN)/base/
	$(MAKE) --no-print-directory -C $(DROP_DIR)/$(1)/flow -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath $(DROP_CONFIG_$(1))) WORK_HOME=$(abspath $(DROP_DIR)/$(1)/flow) \
	    NUM_CORES=$(FLOW_THREADS) SKIP_REPORT_METRICS=1 $(LAYOUT_TOOLS) $(DROP_FLOW_VARS) \
	    do-6_report > $(DROP_DIR)/$(1)/flow.log 2>&1 || { tail -20 $(DROP_DIR)/$(1)/flow.log; exit 1; }
	cmp $(DROP_FILL_$(1))/6_final.def $(DROP_DIR)/$(1)/flow/results/ihp-sg13g2/$(DESIGN)/base/6_final.def
	echo "$(1) $$(md5sum < $(DROP_DIR)/$(1)/flow/results/ihp-sg13g2/$(DESIGN)/base/6_final.def | cut -d' ' -f1)" \
	    >> $(DROP_DIR)/def.md5
	cp $(DROP_DIR)/$(1)/flow/reports/ihp-sg13g2/$(DESIGN)/base/supply_drop.rpt $(DROP_DIR)/$(1)/flow.rpt

endef

# ====================================================================
# Workload power
# ====================================================================
define drop-workload
	mkdir -p $(DROP_DIR)/$(1)/workload
	DROP_LEFS="$(DROP_LEFS)" DROP_LIBS="$(call DROP_LIBS,$(DROP_SUFFIX_$(1)))" \
	    DROP_DEF=$(DROP_FILL_$(1))/6_final.def DROP_SPEF=$(DROP_SIGNOFF)$(DROP_SUFFIX_$(1))/parasitics/typ_1p20V_25C.spef \
	    DROP_PORTS=$(DROP_SIGNOFF)$(DROP_SUFFIX_$(1))/power/ports.sdc \
	    DROP_ACTIVITY=$(DROP_SIGNOFF)$(DROP_SUFFIX_$(1))/activity/activity.tcl \
	    DROP_NETS="$(DROP_NETS)" TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    SCHED_POWER_SOURCES=$(abspath $(DROP_POWER_$(1))) SCHED_DROP_DIR=$(DROP_DIR)/$(1)/workload \
	    openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/power/workload_drop.tcl \
	    > $(DROP_DIR)/$(1)/workload.log 2>&1 || { tail -20 $(DROP_DIR)/$(1)/workload.log; exit 1; }
	grep -q '^DROP DONE' $(DROP_DIR)/$(1)/workload.log || { tail -20 $(DROP_DIR)/$(1)/workload.log; exit 1; }
	cp $(DROP_DIR)/$(1)/workload/supply_drop.rpt $(DROP_DIR)/$(1)/workload.rpt

endef

# ====================================================================
# Table
# ====================================================================
flow-drop:
	rm -f $(DROP_DIR)/def.md5 $(DROP_DIR)/drop.txt
	$(foreach revision,$(DROP_REVISIONS),$(call drop-flow,$(revision))$(call drop-workload,$(revision)))
	python3 scripts/power/drop_table.py --dir $(DROP_DIR) --signoff $(DROP_SIGNOFF) \
	    $(foreach revision,$(DROP_REVISIONS),$(revision):$(DROP_SUFFIX_$(revision))) > $(DROP_DIR)/drop.txt
	cat $(DROP_DIR)/def.md5 $(DROP_DIR)/drop.txt

# A feed point off the net's top layer must stop the flow's report.
flow-drop-fault:
	rm -rf $(DROP_DIR)/fault && mkdir -p $(DROP_DIR)/fault
	sed -f tests/cases/drop_bad/low_layer.sed signoff/$(DESIGN)_power.toml > $(DROP_DIR)/fault/sources.toml
	$(MAKE) --no-print-directory flow-drop-one DROP_DIR=$(DROP_DIR)/fault \
	    DROP_FLOW_VARS=SCHED_POWER_SOURCES=$(abspath $(DROP_DIR)/fault/sources.toml) \
	    > $(DROP_DIR)/fault.log 2>&1 && { echo 'the drop analysis passed feed points off the top layer'; exit 1; } || true
	grep 'supply_drop: feed point of VDD on Metal5' $(DROP_DIR)/fault/a0/flow.log
	echo 'the drop analysis stopped at the feed points off the top layer'

# A0's flow pass alone
flow-drop-one:
	$(call drop-flow,a0)
