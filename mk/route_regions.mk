# ====================================================================
# route_regions.mk : global route usage by floorplan region
# ====================================================================
# The measure reads the guides, floorplan DEF and router log that a
# global route left behind and never starts the layout flow. Point
# the variables at another build to measure its layout.

.PHONY: route-regions a0-route-regions d0-route-regions route-regions-fault

ROUTE_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
ROUTE_LEFS     := --lef $(ROUTE_SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                  --lef $(ROUTE_SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
ROUTE_GUIDE    ?=
ROUTE_DEF      ?=
ROUTE_LOG      ?=
ROUTE_OUT      ?=
ROUTE_TITLE    ?=

# ====================================================================
# One layout
# ====================================================================
# ROUTE_LOG may be left empty, and the comparison with the router's
# own table is then left out.
route-regions:
	@test -n '$(ROUTE_GUIDE)' -a -n '$(ROUTE_DEF)' -a -n '$(ROUTE_OUT)' || \
	    { echo 'route-regions needs ROUTE_GUIDE, ROUTE_DEF and ROUTE_OUT'; exit 1; }
	test -s $(ROUTE_GUIDE) && test -s $(ROUTE_DEF)
	mkdir -p $(ROUTE_OUT)
	$(PYTHON_EXE) scripts/route_regions.py --guide $(ROUTE_GUIDE) --def $(ROUTE_DEF) $(ROUTE_LEFS) \
	    $(if $(ROUTE_LOG),--log $(ROUTE_LOG) --tightest '$(call router-tightest,$(ROUTE_LOG))') \
	    --title '$(ROUTE_TITLE)' --out $(ROUTE_OUT)

# ====================================================================
# A0 and the D0 trial
# ====================================================================
ROUTE_REGIONS_DIR := build/route_regions
A0_ROUTE_BUILD    ?= build/$(DESIGN)
D0_ROUTE_BUILD    ?= build/d0/$(DESIGN)

# $(1) revision, $(2) its output folder, $(3) build folder of its layout
define route-regions-of
	$(MAKE) --no-print-directory route-regions ROUTE_TITLE=$(1) ROUTE_OUT=$(ROUTE_REGIONS_DIR)/$(2) \
	    ROUTE_GUIDE=$(3)/results/ihp-sg13g2/$(DESIGN)/base/route.guide \
	    ROUTE_DEF=$(3)/results/ihp-sg13g2/$(DESIGN)/base/2_floorplan.def \
	    ROUTE_LOG=$(3)/logs/ihp-sg13g2/$(DESIGN)/base/5_1_grt.log
endef

a0-route-regions:
	$(call route-regions-of,A0,a0,$(A0_ROUTE_BUILD))

d0-route-regions:
	$(call route-regions-of,D0,d0,$(D0_ROUTE_BUILD))

# ====================================================================
# Corrupted guide
# ====================================================================
# A copy of A0's guides with one rectangle's third number spoiled, at
# the first rectangle from ROUTE_FAULT_LINE on. The measure must stop
# there with its parse message and a non-zero status.
ROUTE_FAULT_DIR   := $(ROUTE_REGIONS_DIR)/fault
ROUTE_FAULT_GUIDE ?= $(A0_ROUTE_BUILD)/results/ihp-sg13g2/$(DESIGN)/base/route.guide
ROUTE_FAULT_DEF   ?= $(A0_ROUTE_BUILD)/results/ihp-sg13g2/$(DESIGN)/base/2_floorplan.def
ROUTE_FAULT_LINE  ?= 100000

route-regions-fault:
	test -s $(ROUTE_FAULT_GUIDE) && test -s $(ROUTE_FAULT_DEF)
	rm -rf $(ROUTE_FAULT_DIR) && mkdir -p $(ROUTE_FAULT_DIR)
	awk -v from=$(ROUTE_FAULT_LINE) -v mark=$(ROUTE_FAULT_DIR)/line \
	    'NF == 5 && !spoiled && NR >= from { $$3 = $$3 "x"; spoiled = NR } { print } END { print spoiled > mark }' \
	    $(ROUTE_FAULT_GUIDE) > $(ROUTE_FAULT_DIR)/route.guide
	test -s $(ROUTE_FAULT_DIR)/line
	if $(PYTHON_EXE) scripts/route_regions.py --guide $(ROUTE_FAULT_DIR)/route.guide --def $(ROUTE_FAULT_DEF) \
	    $(ROUTE_LEFS) --out $(ROUTE_FAULT_DIR)/out > $(ROUTE_FAULT_DIR)/run.log 2>&1; then \
	    echo 'the region measure passed a corrupted guide'; exit 1; fi
	cat $(ROUTE_FAULT_DIR)/run.log
	grep -q "route.guide line $$(cat $(ROUTE_FAULT_DIR)/line): can't parse guide" $(ROUTE_FAULT_DIR)/run.log
	test ! -e $(ROUTE_FAULT_DIR)/out/route_regions.txt
	echo 'the region measure stopped at the corrupted guide line'

# ====================================================================
# D0 trial outline
# ====================================================================
.PHONY: d0-trial-route-regions

d0-trial-route-regions:
	$(call route-regions-of,D0-trial,d0_trial,build/d0/trial)
