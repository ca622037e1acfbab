# ====================================================================
# checks.mk : netlist reset check, base layer XOR, clock tree case
# ====================================================================

CHECKS_DIR ?= build/checks

.PHONY: xcheck-netlist xcheck-netlist-fault

# ====================================================================
# Four-state reset check on the routed netlist
# ====================================================================
XCHECK_NETLIST       ?= $(FINAL_DIR)/$(DESIGN).v
XCHECK_NETLIST_DIR   ?= $(CHECKS_DIR)/xcheck_netlist
XCHECK_NETLIST_FAULT := $(CHECKS_DIR)/xcheck_netlist_fault

xcheck-netlist:
	$(four-state-netlist-check)

# The flop behind path_valid has its reset pin tied high in a copy of
# the netlist, so path_valid keeps its unknown power-up state.
xcheck-netlist-fault:
	test -s $(XCHECK_NETLIST)
	rm -rf $(XCHECK_NETLIST_FAULT) && mkdir -p $(XCHECK_NETLIST_FAULT)
	python3 tests/cases/xcheck_netlist_bad/tie_reset.py $(XCHECK_NETLIST) path_valid $(XCHECK_NETLIST_FAULT)/$(DESIGN).v
	if $(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(XCHECK_NETLIST_FAULT)/$(DESIGN).v \
	    XCHECK_NETLIST_DIR=$(XCHECK_NETLIST_FAULT); then \
	    echo 'the netlist reset check passed a planted fault'; exit 1; fi
	grep -q '^XCHECK FAIL' $(XCHECK_NETLIST_FAULT)/sim.log
	echo 'the netlist reset check caught the planted fault'

# ====================================================================
# Layer XOR below Metal1
# ====================================================================
PYTHON_EXE  ?= python3
XOR_A0      ?= $(FINAL_DIR)/$(DESIGN).gds
XOR_A1      ?= build/a1/final/$(DESIGN).gds
XOR_TOP     ?= $(DESIGN)
XOR_LAYERS  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
XOR_DIR     ?= $(CHECKS_DIR)/xor
XOR_FAULT   := $(CHECKS_DIR)/xor_fault

.PHONY: xor xor-fault

xor:
	mkdir -p $(XOR_DIR)
	$(PYTHON_EXE) scripts/xor_base_layers.py --top $(XOR_TOP) --layer-table $(XOR_LAYERS) \
	    --threads $(FLOW_THREADS) --report $(XOR_DIR)/xor.txt $(XOR_A0) $(XOR_A1)

# A copy of A0 with one cell moved by a site must differ, and a missing
# file or top cell must stop the comparison.
xor-fault:
	rm -rf $(XOR_FAULT) && mkdir -p $(XOR_FAULT)
	$(PYTHON_EXE) tests/cases/xor_bad/move_cell.py --top $(DESIGN) $(XOR_A0) $(XOR_FAULT)/$(DESIGN).gds
	if $(MAKE) --no-print-directory xor XOR_A1=$(XOR_FAULT)/$(DESIGN).gds XOR_DIR=$(XOR_FAULT); then \
	    echo 'the layer XOR passed a moved cell'; exit 1; fi
	grep -q '^XOR FAIL' $(XOR_FAULT)/xor.txt
	if $(MAKE) --no-print-directory xor XOR_A1=$(XOR_FAULT)/missing.gds XOR_DIR=$(XOR_FAULT)/missing \
	    > $(XOR_FAULT)/missing.log 2>&1; then \
	    echo 'the layer XOR passed a missing file'; exit 1; fi
	grep "^XOR ERROR: can't read" $(XOR_FAULT)/missing.log
	if $(MAKE) --no-print-directory xor XOR_A1=$(XOR_A0) XOR_TOP=missing XOR_DIR=$(XOR_FAULT)/top \
	    > $(XOR_FAULT)/top.log 2>&1; then \
	    echo 'the layer XOR passed a missing top cell'; exit 1; fi
	grep '^XOR ERROR: no cell' $(XOR_FAULT)/top.log
	echo 'the layer XOR caught the moved cell, the missing file and the missing top cell'

# ====================================================================
# Clock tree script on a bad floorplan
# ====================================================================
CLOCK_TREE_PLACED ?= $(FLOW_RESULTS)/3_place.odb
CLOCK_TREE_SDC    ?= $(FLOW_RESULTS)/3_place.sdc
CLOCK_TREE_FAULT  ?= $(CHECKS_DIR)/clock_tree_fault
CLOCK_TREE_CASES  ?= tests/cases/clock_tree_bad

# Stage settings that flow/cts_pre.tcl reads, from the flow's configuration
flow-setting    = $(shell sed -n -E 's/^export +$(1) *= *//p' $(FLOW_CONFIG))
CLOCK_TREE_ENV := FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
                  CTS_CLUSTER_SIZE=$(call flow-setting,CTS_CLUSTER_SIZE) \
                  CTS_BUF_DISTANCE=$(call flow-setting,CTS_BUF_DISTANCE)

.PHONY: clock-tree-fault

# $(call clock-tree-case,BANKS,FOLDER) takes the BANKS of slice 2 out of
# a copy of the placed database. The script must stop on it with FLW 80.
define clock-tree-case
mkdir -p $(2)
CLOCK_TREE_SOURCE=$(CLOCK_TREE_PLACED) CLOCK_TREE_TARGET=$(2)/3_place.odb CLOCK_TREE_SLICE=2 \
    CLOCK_TREE_BANKS='$(1)' $(call layout-script,$(CLOCK_TREE_CASES)/drop_banks.tcl,$(2)/drop_banks.log) \
    || { tail -5 $(2)/drop_banks.log; exit 1; }
grep '^Removed' $(2)/drop_banks.log
status=0; $(CLOCK_TREE_ENV) CLOCK_TREE_DB=$(2)/3_place.odb CLOCK_TREE_SDC=$(CLOCK_TREE_SDC) \
    $(call layout-script,$(CLOCK_TREE_CASES)/run_clock_tree.tcl,$(2)/clock_tree.log) || status=$$?; \
    echo "clock tree script exit status $$status"; \
    if [ $$status -eq 0 ]; then echo 'the clock tree script ran through $(2)/3_place.odb'; exit 1; fi
grep '\[ERROR FLW-0080\]' $(2)/clock_tree.log \
    || { echo 'the clock tree script stopped without FLW 80'; tail -5 $(2)/clock_tree.log; exit 1; }
endef

# Both banks of slice 2 leave three slice channels. Bank B alone leaves
# four channel tops and three bottoms, which the count must catch too.
clock-tree-fault: $(CLOCK_TREE_PLACED) $(CLOCK_TREE_SDC)
	rm -rf $(CLOCK_TREE_FAULT)
	$(call clock-tree-case,a b,$(CLOCK_TREE_FAULT)/slice_2)
	$(call clock-tree-case,b,$(CLOCK_TREE_FAULT)/bank_2b)
	echo 'the clock tree script stopped on a slice and on a bank taken out of the floorplan'
