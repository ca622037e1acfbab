# ====================================================================
# pictures.mk : routed layouts and placed cells by unit
# ====================================================================

.PHONY: unit-pictures d0-pictures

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

# ====================================================================
# D0
# ====================================================================
# The routed layout without its signal wires, and the placed cells by
# unit, drawn from D0's final DEF.
D0_PICTURE_DEF ?= $(D0_BUILD)/final/$(DESIGN).def
D0_PICTURE_DIR := $(UNIT_PICTURE_DIR)/d0

d0-pictures:
	mkdir -p $(D0_PICTURE_DIR)
	test -s $(D0_PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(D0_PICTURE_DEF) PICTURE_OUT=$(D0_PICTURE_DIR) PICTURE_RESOLUTION=2.6 \
	    openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(D0_PICTURE_DIR)/picture.log 2>&1 \
	    || { tail -20 $(D0_PICTURE_DIR)/picture.log; exit 1; }
	cp $(D0_PICTURE_DIR)/layout.png doc/images/sched_d0_routed.png
	$(PYTHON_EXE) scripts/unit_picture.py --def $(D0_PICTURE_DEF) $(UNIT_PICTURE_LEFS) \
	    --title "D0 placed cells by unit (run $(D0_PICTURE_RUN))" --table $(D0_PICTURE_DIR)/sched_d0_units.txt \
	    doc/images/sched_d0_units.png
