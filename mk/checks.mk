# ====================================================================
# checks.mk : reset check on the netlist and base layer XOR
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
