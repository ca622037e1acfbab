# ====================================================================
# c0_measure.mk : first timing of B0 at the C0 speed grade
# ====================================================================
# Two timings of B0 at 6.25 ns before the speed patch, each listed by
# the path classes of the C0 plan:
#
# - c0-first-timing-routed: B0's routed layout as released, with only
#   the constraints changed, on the parasitics that B0's sign-off
#   extracted (make signoff writes them).
# - c0-first-timing-repaired: B0's RTL synthesized, placed, repaired and
#   routed at 6.25 ns with B0's flow (flow/config_b0_6250.mk), on the
#   parasitics of its own sign-off timing run. That run fails on the
#   paths that the speed patch answers, so its verdict is not taken, only
#   its figures, which must be there.

.PHONY: c0-first-timing c0-first-timing-routed c0-first-timing-repaired c0-timing-classes

C0_MEASURE       := build/c0/measure
# Setup endpoints are listed up to this slack, so that every macro's
# read and input paths appear beside the failing ones.
C0_LISTED        := 2.0
C0_B0_AT_6250    := build/c0/b0_625
C0_TIMING_LIBS    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
                    $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$(2).lib)
C0_TIMING_LEFS   := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                    $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# Setup at the slow corner and hold at the fast one of a routed DEF:
# $(1) name, $(2) DEF, $(3) folder of the sign-off's parasitics
define c0-time-routed
	test -s $(2) && test -s $(3)/slow_1p08V_125C.spef && test -s $(3)/fast_1p32V_m40C.spef
	mkdir -p $(C0_MEASURE)
	PLATFORM_DIR=$(PLATFORM_DIR) TIMING_LIBS='$(call C0_TIMING_LIBS,slow_1p08V_125C,slow_1p08V_125C)' \
	    TIMING_LEFS='$(C0_TIMING_LEFS)' TIMING_DEF=$(2) TIMING_SPEF=$(3)/slow_1p08V_125C.spef \
	    TIMING_SDC=$(C0_SDC) TIMING_CHECK=setup TIMING_SLACK_MAX=$(C0_LISTED) TIMING_OUT=$(C0_MEASURE)/$(1)_setup.tsv \
	    $(LAYOUT_EXE) -no_init -no_splash -threads 4 -exit scripts/c0/timing_ends.tcl \
	    > $(C0_MEASURE)/$(1)_setup.log 2>&1 || { tail -20 $(C0_MEASURE)/$(1)_setup.log; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) TIMING_LIBS='$(call C0_TIMING_LIBS,fast_1p32V_m40C,fast_1p32V_m55C)' \
	    TIMING_LEFS='$(C0_TIMING_LEFS)' TIMING_DEF=$(2) TIMING_SPEF=$(3)/fast_1p32V_m40C.spef \
	    TIMING_SDC=$(C0_SDC) TIMING_CHECK=hold TIMING_SLACK_MAX=0.1 TIMING_OUT=$(C0_MEASURE)/$(1)_hold.tsv \
	    $(LAYOUT_EXE) -no_init -no_splash -threads 4 -exit scripts/c0/timing_ends.tcl \
	    > $(C0_MEASURE)/$(1)_hold.log 2>&1 || { tail -20 $(C0_MEASURE)/$(1)_hold.log; exit 1; }
	TIMING_SLACK_MAX=$(C0_LISTED) python3 scripts/c0/path_classes.py "$(4)" $(C0_MEASURE)/$(1)_setup.tsv $(C0_MEASURE)/$(1)_hold.tsv \
	    > $(C0_MEASURE)/$(1)_classes.rst
	cat $(C0_MEASURE)/$(1)_classes.rst
endef

c0-first-timing: c0-first-timing-routed c0-first-timing-repaired

c0-first-timing-routed:
	$(call c0-time-routed,b0_routed,$(B0_BUILD)/final/$(DESIGN).def,build/signoff/$(DESIGN)_b0/parasitics,B0 routed layout at 6.25 ns)

# The sign-off's timing group on B0's RTL laid out at 6.25 ns, from a
# configuration written here that names that layout and C0's limits
C0_B0_TRIAL := $(C0_B0_AT_6250)/trial.toml

c0-first-timing-repaired:
	$(MAKE) --no-print-directory c0-gds C0_DESIGN=$(B0_DESIGN) C0_BUILD=$(C0_B0_AT_6250) \
	    C0_FLOW_CONFIG=flow/config_b0_6250.mk
	printf '%s\n' 'include = ["signoff/sched_c0.limits.toml", "signoff/sched_power.toml", "signoff/sched_common.toml"]' \
	    'design = "$(B0_DESIGN)"' 'name = "sched_b0_at_6250"' '[vars]' 'func_sdc = "$(C0_SDC)"' '[files]' \
	    'synth = "$(C0_B0_AT_6250)/synth/$(DESIGN).v"' 'def = "$(C0_B0_AT_6250)/final/$(DESIGN).def"' \
	    'gds = "$(C0_B0_AT_6250)/final/$(DESIGN).gds"' > $(C0_B0_TRIAL)
	mkdir -p $(C0_MEASURE)
	signoff run $(C0_B0_TRIAL) --only timing -j $(LATE_THREADS) --out build/signoff/c0_b0_6250 \
	    > $(C0_MEASURE)/b0_repaired_signoff.log 2>&1 || true
	grep -E '^(PASS|FAIL|figures|SIGNOFF)' $(C0_MEASURE)/b0_repaired_signoff.log
	grep -q '^figures: period_ns=6.25 ' $(C0_MEASURE)/b0_repaired_signoff.log
	$(call c0-time-routed,b0_repaired,$(C0_B0_AT_6250)/final/$(DESIGN).def,build/signoff/c0_b0_6250/parasitics,B0 RTL laid out at 6.25 ns with repair)

# ====================================================================
# C0 by the same classes
# ====================================================================
# C0's routed layout on the parasitics of its own sign-off, listed by
# the same classes and macros, after make signoff
c0-timing-classes:
	$(call c0-time-routed,c0_signoff,$(C0_BUILD)/final/$(DESIGN).def,build/signoff/$(DESIGN)_c0/parasitics,C0 routed layout at 6.25 ns)
