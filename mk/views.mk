# ====================================================================
# views.mk : hand-off views of the A0, A1, B0, C0 and D0 layouts
# ====================================================================

.PHONY: views views-a0 views-a1 views-b0 views-c0 views-d0 views-fault views-c0-fault view-files view-faults \
        view-source-fault

VIEWS_DIR := build/views

# The views take each layout as it stands and never start the layout
# flow, which other work may have left out of date. Each revision is
# built by a make call of its own on its source folder and database.
VIEWS_A0_SOURCE   ?= $(BUILD)
VIEWS_A0_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_A1_SOURCE   ?= build/a1
VIEWS_A1_DATABASE ?= $(VIEWS_A1_SOURCE)/flow/results/ihp-sg13g2/$(DESIGN)/eco_a1/6_final.odb
VIEWS_B0_SOURCE   ?= build/b0/$(DESIGN)
VIEWS_B0_DATABASE ?= $(VIEWS_B0_SOURCE)/results/ihp-sg13g2/$(DESIGN)/base/6_final.odb
VIEWS_C0_SOURCE   ?= build/c0/$(DESIGN)
VIEWS_C0_DATABASE ?= $(VIEWS_C0_SOURCE)/results/ihp-sg13g2/$(DESIGN)/base/6_final.odb
VIEWS_D0_SOURCE   ?= build/d0/$(DESIGN)
VIEWS_D0_DATABASE ?= $(VIEWS_D0_SOURCE)/results/ihp-sg13g2/$(DESIGN)/base/6_final.odb

views: views-a0 views-a1

views-a0:
	$(MAKE) --no-print-directory view-files VIEW_REVISION=a0 \
	    VIEW_SOURCE=$(VIEWS_A0_SOURCE) VIEW_DATABASE=$(VIEWS_A0_DATABASE)

views-a1:
	$(MAKE) --no-print-directory view-files VIEW_REVISION=a1 \
	    VIEW_SOURCE=$(VIEWS_A1_SOURCE) VIEW_DATABASE=$(VIEWS_A1_DATABASE)

# B0 is built apart from make signoff, so views leaves it out
views-b0:
	$(MAKE) --no-print-directory view-files VIEW_REVISION=b0 \
	    VIEW_SOURCE=$(VIEWS_B0_SOURCE) VIEW_DATABASE=$(VIEWS_B0_DATABASE)

# C0 runs clk_core at 6.25 ns, so its views take C0's constraints.
views-c0:
	$(MAKE) --no-print-directory view-files VIEW_REVISION=c0 FUNC_SDC=$(C0_SDC) \
	    VIEW_SOURCE=$(VIEWS_C0_SOURCE) VIEW_DATABASE=$(VIEWS_C0_DATABASE)

views-d0:
	$(MAKE) --no-print-directory view-files VIEW_REVISION=d0 \
	    VIEW_SOURCE=$(VIEWS_D0_SOURCE) VIEW_DATABASE=$(VIEWS_D0_DATABASE)

# ====================================================================
# Corners and modes
# ====================================================================
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
VIEW_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES    := func shift

# Each mode's constraints. The functional ones are the revision's own
# (FUNC_SDC, which views-c0 sets to C0's); shift is one file for all.
VIEW_SDC_SOURCE_func  = $(FUNC_SDC)
VIEW_SDC_SOURCE_shift = constraints/sched_shift.sdc
VIEW_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules
VIEW_THREADS  := 4

# The rules are nominal. As in the sign-off, the slow and fast corners
# take 1.12 and 0.88 times their capacitance, with nominal resistance.
VIEW_CAP_slow_1p08V_125C := 1.12
VIEW_CAP_typ_1p20V_25C   := 1.00
VIEW_CAP_fast_1p32V_m40C := 0.88
VIEW_CAP_FACTORS         := --factors $(VIEW_CAP_slow_1p08V_125C) $(VIEW_CAP_fast_1p32V_m40C)

VIEW_SRAM_slow_1p08V_125C := slow_1p08V_125C
VIEW_SRAM_typ_1p20V_25C   := typ_1p20V_25C
VIEW_SRAM_fast_1p32V_m40C := fast_1p32V_m55C

view-libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
            $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$(VIEW_SRAM_$(1)).lib)

# ====================================================================
# Views of one revision
# ====================================================================
VIEW_OUT     = $(VIEWS_DIR)/$(VIEW_REVISION)
VIEW_INPUTS  = $(VIEW_SOURCE)/final/$(DESIGN).gds $(VIEW_SOURCE)/final/$(DESIGN).v \
               $(VIEW_SOURCE)/final/$(DESIGN).def $(VIEW_DATABASE)
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/lib/$(DESIGN)_$(corner).lib)
VIEW_SPEF    = $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/spef/$(DESIGN)_$(corner).spef)
VIEW_SDC     = $(foreach mode,$(VIEW_MODES),$(VIEW_OUT)/sdc/$(DESIGN)_$(mode).sdc)
VIEW_SDC_STAMPS = $(foreach mode,$(VIEW_MODES),$(VIEW_OUT)/work/$(DESIGN)_$(mode)_source.md5)
VIEW_CHECKS  = $(VIEW_OUT)/checks/corners.txt $(VIEW_OUT)/checks/pins.txt $(VIEW_OUT)/checks/spef.txt \
               $(foreach mode,$(VIEW_MODES),$(VIEW_OUT)/checks/sdc_$(mode).txt)

VIEW_LAYOUT_RUN   = $(LAYOUT_EXE) -no_init -no_splash -threads $(VIEW_THREADS) -exit
VIEW_EXTRACT_RUN  = openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit
VIEW_LEFS         = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                    $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
VIEW_CORNER_LIBS  = $(foreach corner,$(VIEW_CORNERS),$(corner) {$(strip $(call view-libs,$(corner)))})
VIEW_CORNER_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEW_OUT)/spef/$(DESIGN)_$(corner).spef)

VIEW_LOGS         = $(VIEW_OUT)/logs

# Tables and written constraints stay for the checks' reports
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/checks/arcs_$(corner).txt) \
            $(foreach mode,$(VIEW_MODES),$(VIEW_OUT)/work/$(DESIGN)_$(mode)_source_written.sdc)

view-files: $(VIEW_OUT)/$(DESIGN).gds $(VIEW_OUT)/$(DESIGN).v $(VIEW_OUT)/$(DESIGN).lef \
            $(VIEW_LIBERTY) $(VIEW_SPEF) $(VIEW_SDC_STAMPS) $(VIEW_SDC) $(VIEW_CHECKS)
	@cat $(VIEW_CHECKS) | grep -E '^(CORNERS|PINS|SPEF|SDC) '
	@echo 'Views of $(VIEW_REVISION) in $(VIEW_OUT)'

# A revision that is not built stops here, before any tool starts.
# The stamp changes only with the content of the inputs.
$(VIEW_OUT)/inputs.md5: FORCE
	@for input in $(filter-out $(VIEW_DATABASE),$(VIEW_INPUTS)); do \
	    test -s $$input || { echo "$(VIEW_REVISION) is not built: $$input is missing"; exit 1; }; done
	@test -s $(VIEW_DATABASE) || { echo "$(VIEW_REVISION) has no routed database at $(VIEW_DATABASE)" \
	    "(set VIEWS_A0_DATABASE, VIEWS_A1_DATABASE, VIEWS_B0_DATABASE or VIEWS_C0_DATABASE)"; exit 1; }
	@mkdir -p $(@D)
	@md5sum $(VIEW_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ====================================================================
# Layout, netlist and abstract
# ====================================================================
$(VIEW_OUT)/$(DESIGN).gds: $(VIEW_OUT)/inputs.md5
	cp $(VIEW_SOURCE)/final/$(DESIGN).gds $@

$(VIEW_OUT)/$(DESIGN).v: $(VIEW_OUT)/inputs.md5
	cp $(VIEW_SOURCE)/final/$(DESIGN).v $@

$(VIEW_OUT)/$(DESIGN).lef: $(VIEW_OUT)/inputs.md5 scripts/views/abstract.tcl
	@mkdir -p $(VIEW_LOGS)
	VIEW_ODB=$(VIEW_DATABASE) VIEW_LEF=$@ $(VIEW_LAYOUT_RUN) scripts/views/abstract.tcl \
	    > $(VIEW_LOGS)/abstract.log 2>&1 || { tail -20 $(VIEW_LOGS)/abstract.log; exit 1; }

# ====================================================================
# Parasitics and Liberty, one tool run a corner
# ====================================================================
# OpenROAD extracts each corner from the final DEF, since the slow and
# fast corners need its scaling of the extracted capacitance, which the
# layout tool lacks (tools/README.rst). OpenROAD can't read the layout
# tool's database.
$(VIEW_OUT)/spef/$(DESIGN)_%.spef: $(VIEW_OUT)/inputs.md5 scripts/views/extract.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	@test -n '$(VIEW_CAP_$*)' || { echo 'no capacitance factor for corner $*'; exit 1; }
	VIEW_LEFS='$(strip $(VIEW_LEFS))' VIEW_DEF=$(VIEW_SOURCE)/final/$(DESIGN).def \
	    VIEW_RULES=$(VIEW_RULES) VIEW_CAP_SCALE=$(VIEW_CAP_$*) VIEW_SPEF=$@.new \
	    $(VIEW_EXTRACT_RUN) scripts/views/extract.tcl \
	    > $(VIEW_LOGS)/extract_$*.log 2>&1 || { tail -20 $(VIEW_LOGS)/extract_$*.log; exit 1; }
	mv $@.new $@

# The stamp of a mode holds the name and content of its constraints, so
# that what is made from them is made again when either changes.
$(VIEW_OUT)/work/$(DESIGN)_%_source.md5: FORCE
	@test -n '$(VIEW_SDC_SOURCE_$*)' || { echo 'no constraints are given for mode $*'; exit 1; }
	@test -s '$(VIEW_SDC_SOURCE_$*)' || { echo 'the constraints of mode $* are missing: $(VIEW_SDC_SOURCE_$*)'; exit 1; }
	@mkdir -p $(@D)
	@md5sum $(VIEW_SDC_SOURCE_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Liberty views come from the functional constraints without the
# driving cell, which a timing model can count into every arc.
$(VIEW_OUT)/work/$(DESIGN)_func_views.sdc: $(VIEW_OUT)/work/$(DESIGN)_func_source.md5
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(VIEW_SDC_SOURCE_func) > $@.new
	! grep -n 'set_driving_cell' $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEW_OUT)/lib/$(DESIGN)_%.lib: $(VIEW_OUT)/spef/$(DESIGN)_%.spef $(VIEW_OUT)/work/$(DESIGN)_func_views.sdc \
        $(VIEW_OUT)/inputs.md5 scripts/views/timing_view.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	VIEW_LIBS='$(strip $(call view-libs,$*))' VIEW_ODB=$(VIEW_DATABASE) \
	    VIEW_SDC=$(word 2,$^) VIEW_LIBRARY=$(DESIGN)_$* VIEW_SPEF=$< VIEW_LIBERTY=$@ \
	    $(VIEW_LAYOUT_RUN) scripts/views/timing_view.tcl \
	    > $(VIEW_LOGS)/timing_$*.log 2>&1 || { tail -20 $(VIEW_LOGS)/timing_$*.log; exit 1; }

# ====================================================================
# Constraints by mode
# ====================================================================
# Each mode's constraints (VIEW_SDC_SOURCE_<mode>) are run on the routed
# layout at all corners, and the values of the procedures they source are
# written out. The copy and the constraints that its check compares with
# come from the same source in one run.
$(VIEW_OUT)/sdc/$(DESIGN)_%.sdc $(VIEW_OUT)/work/$(DESIGN)_%_source_written.sdc: \
        $(VIEW_OUT)/work/$(DESIGN)_%_source.md5 $(VIEW_SPEF) scripts/views/sdc_copy.tcl
	@mkdir -p $(VIEW_OUT)/sdc $(VIEW_OUT)/work $(VIEW_LOGS)
	VIEW_CORNER_LIBS='$(strip $(VIEW_CORNER_LIBS))' VIEW_CORNER_SPEFS='$(strip $(VIEW_CORNER_SPEFS))' \
	    VIEW_ODB=$(VIEW_DATABASE) VIEW_SDC_SOURCE=$(VIEW_SDC_SOURCE_$*) VIEW_SDC_COPY=$(VIEW_OUT)/sdc/$(DESIGN)_$*.sdc \
	    VIEW_SDC_WRITTEN=$(VIEW_OUT)/work/$(DESIGN)_$*_source_written.sdc \
	    $(VIEW_LAYOUT_RUN) scripts/views/sdc_copy.tcl \
	    > $(VIEW_LOGS)/sdc_$*.log 2>&1 || { tail -20 $(VIEW_LOGS)/sdc_$*.log; exit 1; }

# ====================================================================
# Checks
# ====================================================================
# A copy is read back alone, and the layout tool must then hold exactly
# the constraints that the source gave it. $(1) is the copy, $(2) the
# constraints written from the source and $(3) the report.
define view-sdc-check
VIEW_CORNER_LIBS='$(strip $(VIEW_CORNER_LIBS))' VIEW_CORNER_SPEFS='$(strip $(VIEW_CORNER_SPEFS))' \
    VIEW_ODB=$(VIEW_DATABASE) VIEW_SDC_COPY=$(1) VIEW_SDC_WRITTEN=$(basename $(3))_written.sdc \
    $(VIEW_LAYOUT_RUN) scripts/views/sdc_reread.tcl \
    > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; exit 1; }
if diff <(grep -v '^#' $(2)) <(grep -v '^#' $(basename $(3))_written.sdc) > $(basename $(3)).diff; then \
    echo "SDC PASS: $(1) gives the $$(grep -vc '^#' $(2)) constraints of the source" > $(3); \
else \
    echo "SDC FAIL: $(1) differs from the source in $$(grep -c '^[<>]' $(basename $(3)).diff) lines" > $(3); fi
cat $(3)
endef

$(VIEW_OUT)/checks/sdc_%.txt: $(VIEW_OUT)/sdc/$(DESIGN)_%.sdc $(VIEW_OUT)/work/$(DESIGN)_%_source_written.sdc \
        scripts/views/sdc_reread.tcl
	@mkdir -p $(@D)
	$(call view-sdc-check,$<,$(word 2,$^),$@)
	grep -q '^SDC PASS' $@

$(VIEW_OUT)/checks/pins.txt: $(VIEW_OUT)/$(DESIGN).lef scripts/views/check_pins.tcl
	@mkdir -p $(@D)
	tclsh scripts/views/check_pins.tcl $@ $< $(VIEW_SOURCE)/final/$(DESIGN).def

# Each Liberty view is read back alone and timed in a test top
$(VIEW_OUT)/checks/arcs_%.txt: $(VIEW_OUT)/lib/$(DESIGN)_%.lib scripts/views/liberty_arcs.tcl
	@mkdir -p $(@D) $(VIEW_OUT)/work $(VIEW_LOGS)
	VIEW_LIBERTY=$< VIEW_CELL=$(DESIGN) VIEW_CLOCKS='clk_core clk_apb' \
	    VIEW_TOP=$(VIEW_OUT)/work/arcs_top_$*.v VIEW_ARCS=$@ sta -no_init -no_splash -exit scripts/views/liberty_arcs.tcl \
	    > $(VIEW_LOGS)/arcs_$*.log 2>&1 || { tail -20 $(VIEW_LOGS)/arcs_$*.log; exit 1; }

$(VIEW_OUT)/checks/corners.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/checks/arcs_$(corner).txt) \
        scripts/views/compare_corners.tcl
	tclsh scripts/views/compare_corners.tcl $@ $(filter %.txt,$^)

# Slow and fast capacitance against typical, net by net
$(VIEW_OUT)/checks/spef.txt: $(VIEW_SPEF) scripts/views/check_spef.py
	@mkdir -p $(@D)
	python3 scripts/views/check_spef.py $@ $(VIEW_SPEF) $(VIEW_CAP_FACTORS)

# ====================================================================
# Failing cases
# ====================================================================
# Each check must fail once on a bad input: the corner check on A0's
# slow and fast views swapped, the pin check on a small abstract that
# disagrees with its DEF, the parasitics check on the typical SPEF in
# place of the slow one, and the constraint check on a copy with two
# constraints changed.
VIEW_FAULT_DIR := $(VIEWS_DIR)/fault
VIEW_BAD_DIR   := tests/cases/views_bad

views-fault: views-a0
	$(MAKE) --no-print-directory view-faults VIEW_REVISION=a0 \
	    VIEW_SOURCE=$(VIEWS_A0_SOURCE) VIEW_DATABASE=$(VIEWS_A0_DATABASE)

view-faults:
	rm -rf $(VIEW_FAULT_DIR) && mkdir -p $(VIEW_FAULT_DIR)
	if tclsh scripts/views/compare_corners.tcl $(VIEW_FAULT_DIR)/corners.txt $(VIEW_OUT)/checks/arcs_fast_1p32V_m40C.txt \
	    $(VIEW_OUT)/checks/arcs_typ_1p20V_25C.txt $(VIEW_OUT)/checks/arcs_slow_1p08V_125C.txt; then \
	    echo 'the corner check passed swapped views'; exit 1; fi
	grep -q '^clock_to_output trk_ready ' $(VIEW_FAULT_DIR)/corners.txt
	grep -q '^CORNERS FAIL' $(VIEW_FAULT_DIR)/corners.txt
	if tclsh scripts/views/check_pins.tcl $(VIEW_FAULT_DIR)/pins.txt $(VIEW_BAD_DIR)/bad.lef $(VIEW_BAD_DIR)/bad.def; then \
	    echo 'the pin check passed a wrong abstract'; exit 1; fi
	grep -q '^size: LEF' $(VIEW_FAULT_DIR)/pins.txt
	grep -q '^path_valid: direction INPUT in the LEF, OUTPUT in the DEF' $(VIEW_FAULT_DIR)/pins.txt
	grep -q '^scan_out\[0\]: in the DEF only' $(VIEW_FAULT_DIR)/pins.txt
	grep -q '^trk_valid: shapes differ' $(VIEW_FAULT_DIR)/pins.txt
	if python3 scripts/views/check_spef.py $(VIEW_FAULT_DIR)/spef.txt $(VIEW_OUT)/spef/$(DESIGN)_typ_1p20V_25C.spef \
	    $(VIEW_OUT)/spef/$(DESIGN)_typ_1p20V_25C.spef $(VIEW_OUT)/spef/$(DESIGN)_fast_1p32V_m40C.spef $(VIEW_CAP_FACTORS); then \
	    echo 'the parasitics check passed nominal capacitance at the slow corner'; exit 1; fi
	grep -q '^slow/typical capacitance of ' $(VIEW_FAULT_DIR)/spef.txt
	grep -q '^SPEF FAIL' $(VIEW_FAULT_DIR)/spef.txt
	sed -f $(VIEW_BAD_DIR)/bad_copy.sed $(VIEW_OUT)/sdc/$(DESIGN)_func.sdc > $(VIEW_FAULT_DIR)/$(DESIGN)_func.sdc
	! cmp -s $(VIEW_OUT)/sdc/$(DESIGN)_func.sdc $(VIEW_FAULT_DIR)/$(DESIGN)_func.sdc
	$(call view-sdc-check,$(VIEW_FAULT_DIR)/$(DESIGN)_func.sdc,$(VIEW_OUT)/work/$(DESIGN)_func_source_written.sdc,$(VIEW_FAULT_DIR)/sdc_func.txt)
	grep -q '^SDC FAIL' $(VIEW_FAULT_DIR)/sdc_func.txt
	echo 'the corner, pin, parasitics and constraint checks caught their failing cases'

# The functional copy of C0 made from A0's constraints, as make views-c0
# once made it, and checked as C0's must fail on the core clock's period
# and uncertainty. VIEW_WRONG_SDC names the wrong source.
VIEW_SOURCE_FAULT_DIR = $(VIEWS_DIR)/fault_$(VIEW_REVISION)

views-c0-fault: views-c0
	$(MAKE) --no-print-directory view-source-fault VIEW_REVISION=c0 FUNC_SDC=$(C0_SDC) VIEW_WRONG_SDC=constraints/sched_func.sdc \
	    VIEW_SOURCE=$(VIEWS_C0_SOURCE) VIEW_DATABASE=$(VIEWS_C0_DATABASE)

view-source-fault:
	@test -s '$(VIEW_WRONG_SDC)' || { echo 'VIEW_WRONG_SDC names no constraints'; exit 1; }
	! cmp -s $(VIEW_WRONG_SDC) $(VIEW_SDC_SOURCE_func)
	rm -rf $(VIEW_SOURCE_FAULT_DIR) && mkdir -p $(VIEW_SOURCE_FAULT_DIR)
	VIEW_CORNER_LIBS='$(strip $(VIEW_CORNER_LIBS))' VIEW_CORNER_SPEFS='$(strip $(VIEW_CORNER_SPEFS))' \
	    VIEW_ODB=$(VIEW_DATABASE) VIEW_SDC_SOURCE=$(VIEW_WRONG_SDC) VIEW_SDC_COPY=$(VIEW_SOURCE_FAULT_DIR)/$(DESIGN)_func.sdc \
	    VIEW_SDC_WRITTEN=$(VIEW_SOURCE_FAULT_DIR)/$(DESIGN)_func_wrong_written.sdc \
	    $(VIEW_LAYOUT_RUN) scripts/views/sdc_copy.tcl \
	    > $(VIEW_SOURCE_FAULT_DIR)/sdc_copy.log 2>&1 || { tail -20 $(VIEW_SOURCE_FAULT_DIR)/sdc_copy.log; exit 1; }
	$(call view-sdc-check,$(VIEW_SOURCE_FAULT_DIR)/$(DESIGN)_func.sdc,$(VIEW_OUT)/work/$(DESIGN)_func_source_written.sdc,$(VIEW_SOURCE_FAULT_DIR)/sdc_func.txt)
	grep -q '^SDC FAIL' $(VIEW_SOURCE_FAULT_DIR)/sdc_func.txt
	grep -q '^< create_clock -name clk_core -period 6.250000 ' $(VIEW_SOURCE_FAULT_DIR)/sdc_func.diff
	grep -q '^> create_clock -name clk_core -period 7.142000 ' $(VIEW_SOURCE_FAULT_DIR)/sdc_func.diff
	grep -q '^< set_clock_uncertainty -setup 0.188000 clk_core$$' $(VIEW_SOURCE_FAULT_DIR)/sdc_func.diff
	grep -q '^> set_clock_uncertainty -setup 0.215000 clk_core$$' $(VIEW_SOURCE_FAULT_DIR)/sdc_func.diff
	echo 'the constraint check caught a functional copy from $(VIEW_WRONG_SDC) checked as $(VIEW_REVISION)'"'"'s'

# ====================================================================
# Agreement with the sign-off
# ====================================================================
# The slow and fast views of each revision are placed in a test top
# with the driving cells, loads and derates of the functional
# constraints, and their worst port arcs of each interface are compared
# with the sign-off's own timing of the same ports. Each comparison runs
# after that revision's sign-off, whose folder is VIEWS_<revision>_SIGNOFF,
# and first checks that the sign-off judged the layout of the views.
# views-compare is A0's alone, as make signoff runs it.
.PHONY: views-compare views-compare-a0 views-compare-a1 views-compare-b0 views-compare-c0 views-compare-all \
        views-compare-fault view-compare view-compare-fault

VIEWS_SIGNOFF_DIR ?= build/signoff/$(DESIGN)
VIEWS_A0_SIGNOFF  ?= $(VIEWS_SIGNOFF_DIR)
VIEWS_A1_SIGNOFF  ?= build/signoff/$(DESIGN)_a1
VIEWS_B0_SIGNOFF  ?= build/signoff/$(DESIGN)_b0
VIEWS_C0_SIGNOFF  ?= build/signoff/$(DESIGN)_c0
VIEWS_D0_SIGNOFF  ?= build/signoff/$(DESIGN)_d0
VIEW_PORT_CLOCKS  := trk_* clk_core path_* clk_core apb_* clk_apb
VIEW_COMPARED     := slow_1p08V_125C fast_1p32V_m40C

# VIEWS_COMPARE_DIR moves the comparison's tables, reports and logs out
# of the views, one folder a revision, and leaves the views as they are.
VIEW_COMPARE_OUT  = $(if $(VIEWS_COMPARE_DIR),$(VIEWS_COMPARE_DIR)/$(VIEW_REVISION)/checks,$(VIEW_OUT)/checks)
VIEW_COMPARE_WORK = $(if $(VIEWS_COMPARE_DIR),$(VIEWS_COMPARE_DIR)/$(VIEW_REVISION)/work,$(VIEW_OUT)/work)
VIEW_COMPARE_LOGS = $(if $(VIEWS_COMPARE_DIR),$(VIEWS_COMPARE_DIR)/$(VIEW_REVISION)/logs,$(VIEW_LOGS))
VIEW_SIGNOFF_REPORT = $(VIEW_SIGNOFF)/report.json

views-compare: views-compare-a0

define views-compare-revision
views-compare-$(1): views-$(1)
	$$(MAKE) --no-print-directory view-compare VIEW_REVISION=$(1) VIEW_SOURCE=$$(VIEWS_$(2)_SOURCE) \
	    VIEW_DATABASE=$$(VIEWS_$(2)_DATABASE) VIEW_SIGNOFF=$$(VIEWS_$(2)_SIGNOFF)
endef
$(eval $(call views-compare-revision,a0,A0))
$(eval $(call views-compare-revision,a1,A1))
$(eval $(call views-compare-revision,b0,B0))
$(eval $(call views-compare-revision,d0,D0))

views-compare-c0: views-c0
	$(MAKE) --no-print-directory view-compare VIEW_REVISION=c0 FUNC_SDC=$(C0_SDC) VIEW_SOURCE=$(VIEWS_C0_SOURCE) \
	    VIEW_DATABASE=$(VIEWS_C0_DATABASE) VIEW_SIGNOFF=$(VIEWS_C0_SIGNOFF)

# Every revision is compared, and the first failure does not stop the others
views-compare-all:
	status=0; \
	for revision in a0 a1 b0 c0 d0; do $(MAKE) --no-print-directory views-compare-$$revision || status=1; done; \
	exit $$status

views-compare-fault: views-compare
	$(MAKE) --no-print-directory view-compare-fault VIEW_REVISION=a0 \
	    VIEW_SOURCE=$(VIEWS_A0_SOURCE) VIEW_DATABASE=$(VIEWS_A0_DATABASE) VIEW_SIGNOFF=$(VIEWS_A0_SIGNOFF)

$(VIEW_COMPARE_OUT)/ports_%.txt: $(VIEW_OUT)/lib/$(DESIGN)_%.lib $(FUNC_SDC) scripts/views/port_timing.tcl
	@mkdir -p $(@D) $(VIEW_COMPARE_WORK) $(VIEW_COMPARE_LOGS)
	VIEW_CELL_LIBERTY=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$*.lib VIEW_LIBERTY=$< VIEW_CELL=$(DESIGN) \
	    VIEW_TOP=$(VIEW_COMPARE_WORK)/ports_top_$*.v VIEW_PORT_CLOCKS='$(VIEW_PORT_CLOCKS)' VIEW_SDC=$(FUNC_SDC) \
	    VIEW_PORT_ARCS=$@.new sta -no_init -no_splash -exit scripts/views/port_timing.tcl \
	    > $(VIEW_COMPARE_LOGS)/ports_$*.log 2>&1 || { tail -20 $(VIEW_COMPARE_LOGS)/ports_$*.log; exit 1; }
	mv $@.new $@

view-compare: $(foreach corner,$(VIEW_COMPARED),$(VIEW_COMPARE_OUT)/ports_$(corner).txt) $(VIEW_SPEF) \
        scripts/views/compare_signoff.py scripts/views/check_spef.py
	@test -n '$(VIEW_SIGNOFF)' || { echo 'VIEW_SIGNOFF names no sign-off folder'; exit 1; }
	python3 scripts/views/check_spef.py $(VIEW_COMPARE_OUT)/spef_signoff.txt $(VIEW_SPEF) $(VIEW_CAP_FACTORS) \
	    --against $(foreach corner,$(VIEW_CORNERS),$(VIEW_SIGNOFF)/parasitics/$(corner).spef)
	python3 scripts/views/compare_signoff.py $(VIEW_COMPARE_OUT)/signoff.txt \
	    $(foreach corner,$(VIEW_COMPARED),$(VIEW_COMPARE_OUT)/ports_$(corner).txt) $(VIEW_SIGNOFF)/timing/func \
	    --layout $(VIEW_SOURCE)/final/$(DESIGN).def --signoff-report $(VIEW_SIGNOFF_REPORT)

# A slow table with the clock-to-output of trk_ready at 1 ns and the
# APB outputs left out must fail on both. The views of A0 compared with
# a sign-off of another layout (the pin check's small DEF in place of
# A0's) must fail on the layout alone.
view-compare-fault:
	@test -n '$(VIEW_SIGNOFF)' || { echo 'VIEW_SIGNOFF names no sign-off folder'; exit 1; }
	rm -rf $(VIEW_FAULT_DIR)/compare && mkdir -p $(VIEW_FAULT_DIR)/compare
	sed -f $(VIEW_BAD_DIR)/bad_ports.sed $(VIEW_COMPARE_OUT)/ports_slow_1p08V_125C.txt \
	    > $(VIEW_FAULT_DIR)/compare/ports_slow_1p08V_125C.txt
	! cmp -s $(VIEW_COMPARE_OUT)/ports_slow_1p08V_125C.txt $(VIEW_FAULT_DIR)/compare/ports_slow_1p08V_125C.txt
	if python3 scripts/views/compare_signoff.py $(VIEW_FAULT_DIR)/compare/signoff.txt \
	    $(VIEW_FAULT_DIR)/compare/ports_slow_1p08V_125C.txt $(VIEW_COMPARE_OUT)/ports_fast_1p32V_m40C.txt \
	    $(VIEW_SIGNOFF)/timing/func --layout $(VIEW_SOURCE)/final/$(DESIGN).def \
	    --signoff-report $(VIEW_SIGNOFF_REPORT); then \
	    echo 'the comparison passed a wrong view'; exit 1; fi
	grep -q '^clock_to_output *trk_\* *trk_ready .* FAIL$$' $(VIEW_FAULT_DIR)/compare/signoff.txt
	grep -q '^clock_to_output *apb_\* .* FAIL missing$$' $(VIEW_FAULT_DIR)/compare/signoff.txt
	grep -q '^VIEWS FAIL' $(VIEW_FAULT_DIR)/compare/signoff.txt
	if python3 scripts/views/compare_signoff.py $(VIEW_FAULT_DIR)/compare/layout.txt \
	    $(foreach corner,$(VIEW_COMPARED),$(VIEW_COMPARE_OUT)/ports_$(corner).txt) $(VIEW_SIGNOFF)/timing/func \
	    --layout $(VIEW_BAD_DIR)/bad.def --signoff-report $(VIEW_SIGNOFF_REPORT); then \
	    echo 'the comparison passed a sign-off of another layout'; exit 1; fi
	grep -q '^layout: the sign-off did not judge $(VIEW_BAD_DIR)/bad.def' $(VIEW_FAULT_DIR)/compare/layout.txt
	grep -q '^VIEWS FAIL' $(VIEW_FAULT_DIR)/compare/layout.txt
	echo 'the comparison with the sign-off caught its failing cases'
