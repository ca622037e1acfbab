# ====================================================================
# Makefile : build and checks of the sched block
# ====================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

DESIGN      := sched
BUILD       ?= build/$(DESIGN)
FLOW_CONFIG ?= flow/config.mk
FUNC_SDC    := constraints/sched_func.sdc
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_FILES  := $(FLOW_CONFIG) $(wildcard flow/*.tcl)

FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
FLOW_THREADS := 4

include tools/tools.mk

SYNTH_DIR      := $(BUILD)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN).v
STAMP_DIR      := $(BUILD)/stamps
FLOW_WORK      := $(CURDIR)/$(BUILD)
FLOW_RESULTS   := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/base
PLACE_DIR      := $(BUILD)/place
PLACED_DEF     := $(PLACE_DIR)/$(DESIGN).def
PLACED_NETLIST := $(PLACE_DIR)/$(DESIGN).v
EQUIV_DIR      := $(BUILD)/equiv

.PHONY: all synth floorplan place place-timing equiv early check-floorplan ci clean FORCE
all: place

# ====================================================================
# Input stamps
# ====================================================================
# A stamp is rewritten only when the content of its inputs changes, so
# a stage is redone for a real change and not for a touched file.
define stamp-content
@mkdir -p $(@D)
@md5sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMP_DIR)/synth.md5: $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) FORCE
	$(stamp-content)

$(STAMP_DIR)/layout.md5: $(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_FILES) FORCE
	$(stamp-content)

# ====================================================================
# Synthesis
# ====================================================================
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.md5
	@mkdir -p $(SYNTH_DIR)
	$(synthesize)
	cp $(FUNC_SDC) $(SYNTH_DIR)/$(DESIGN).sdc

# ====================================================================
# Layout flow
# ====================================================================
# The flow takes the synthesized netlist as it stands. Its own
# synthesis outputs are named old (-o), so that it never redoes them,
# and the stages after them are cleared here whenever an input changes.
FLOW = $(MAKE) --no-print-directory -C $(BUILD) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
    WORK_HOME=$(FLOW_WORK) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
    NUM_CORES=$(FLOW_THREADS) \
    $(LAYOUT_TOOLS)
FLOW_KEEP = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(STAMP_DIR)/layout.md5
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	$(FLOW) do-yosys
	$(FLOW) $(FLOW_KEEP) floorplan

place: $(PLACED_DEF)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	rm -f $(FLOW_RESULTS)/3_*
	$(FLOW) $(FLOW_KEEP) place

# Setup repair at placement, to judge the RTL's paths before the tree
place-timing: $(FLOW_RESULTS)/3_6_place_repair_timing.odb

$(FLOW_RESULTS)/3_6_place_repair_timing.odb: $(FLOW_RESULTS)/3_place.odb
	$(FLOW) $(FLOW_KEEP) place_repair_timing

$(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(PLACE_DIR)
	$(export-placed)

# ====================================================================
# Checks
# ====================================================================
equiv: $(EQUIV_DIR)/equivalent

$(EQUIV_DIR)/equivalent: $(PLACED_NETLIST) $(STAMP_DIR)/synth.md5
	$(check-equivalence)
	touch $@

check-floorplan: $(PLACED_DEF)
	scripts/check_floorplan.sh $(FLOW_RESULTS)/2_floorplan.def $(PLACED_DEF)

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out build/signoff/early

ci: equiv early check-floorplan
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff/ci

clean:
	rm -rf $(BUILD)
