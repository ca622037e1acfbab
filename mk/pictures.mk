# ====================================================================
# pictures.mk : placed cells of A0 and C0 coloured by unit
# ====================================================================

.PHONY: unit-pictures

# The pictures take each final DEF as it stands and never start the
# layout flow. Point the DEFs at a release build to draw its layouts.
UNIT_PICTURE_A0_DEF ?= $(FINAL_DIR)/$(DESIGN).def
UNIT_PICTURE_C0_DEF ?= $(C0_BUILD)/final/$(DESIGN).def
UNIT_PICTURE_DIR    := build/pictures
UNIT_PICTURE_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
UNIT_PICTURE_LEFS   := --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                       --lef $(UNIT_PICTURE_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                       --lef $(UNIT_PICTURE_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

unit-pictures:
	mkdir -p $(UNIT_PICTURE_DIR)
	test -s $(UNIT_PICTURE_A0_DEF) && test -s $(UNIT_PICTURE_C0_DEF)
	$(PYTHON_EXE) scripts/unit_picture.py --def $(UNIT_PICTURE_A0_DEF) $(UNIT_PICTURE_LEFS) \
	    --title "A0 placed cells by unit (run 10)" --table $(UNIT_PICTURE_DIR)/sched_units.txt \
	    doc/images/sched_units.png
	$(PYTHON_EXE) scripts/unit_picture.py --def $(UNIT_PICTURE_C0_DEF) $(UNIT_PICTURE_LEFS) \
	    --title "C0 placed cells by unit (run 31)" --table $(UNIT_PICTURE_DIR)/sched_c0_units.txt \
	    doc/images/sched_c0_units.png
