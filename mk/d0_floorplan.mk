# ====================================================================
# d0_floorplan.mk : D0 floorplan check and its failing cases
# ====================================================================

.PHONY: d0-check-floorplan d0-check-floorplan-fault

# D0's outline is its own, so the check runs without a reference DEF.
D0_CHECK_DIR     ?= $(D0_BUILD)/checks
D0_FLOORPLAN_DEF  = $(D0_RESULTS)/2_floorplan.def
D0_PLACED_DEF     = $(D0_BUILD)/place/$(DESIGN).def

d0-check-floorplan: d0-place
	scripts/check_floorplan.sh $(D0_FLOORPLAN_DEF) $(D0_PLACED_DEF) $(D0_FLOW_CONFIG)

# Copies of both DEFs in the outline of a build that re-derives 48 um
# channels, which the outline rule must catch, and a copy of the placed
# DEF with apb_wdata[30] moved over the bank column, which the pin rule
# must catch
D0_OUTLINE_FAULT  = $(D0_CHECK_DIR)/outline_fault
D0_PIN_FAULT      = $(D0_CHECK_DIR)/pin_fault

d0-check-floorplan-fault: d0-place
	rm -rf $(D0_OUTLINE_FAULT) $(D0_PIN_FAULT) && mkdir -p $(D0_OUTLINE_FAULT) $(D0_PIN_FAULT)
	python3 tests/cases/outline_bad/wide_outline.py $(D0_FLOORPLAN_DEF) $(D0_OUTLINE_FAULT)/2_floorplan.def
	python3 tests/cases/outline_bad/wide_outline.py $(D0_PLACED_DEF) $(D0_OUTLINE_FAULT)/$(DESIGN).def
	if scripts/check_floorplan.sh $(D0_OUTLINE_FAULT)/2_floorplan.def $(D0_OUTLINE_FAULT)/$(DESIGN).def \
	    $(D0_FLOW_CONFIG) > $(D0_OUTLINE_FAULT)/check.log; then \
	    cat $(D0_OUTLINE_FAULT)/check.log; echo 'the floorplan check passed a changed outline'; exit 1; fi
	grep '^FAIL  outline' $(D0_OUTLINE_FAULT)/check.log
	echo 'the floorplan check caught the changed outline'
	python3 tests/cases/pin_bad/move_pin.py $(D0_PLACED_DEF) $(D0_PIN_FAULT)/$(DESIGN).def
	if scripts/check_floorplan.sh $(D0_FLOORPLAN_DEF) $(D0_PIN_FAULT)/$(DESIGN).def \
	    $(D0_FLOW_CONFIG) > $(D0_PIN_FAULT)/check.log; then \
	    cat $(D0_PIN_FAULT)/check.log; echo 'the floorplan check passed a pin over the bank column'; exit 1; fi
	grep '^FAIL  pins-over-macros' $(D0_PIN_FAULT)/check.log
	echo 'the floorplan check caught the pin over the bank column'
