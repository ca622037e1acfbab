# ====================================================================
# d0_layout.mk : D0 compact outline from synthesis to GDS
# ====================================================================

.PHONY: d0-synth d0-floorplan d0-place d0-place-timing d0-cts d0-clock-report d0-grt d0-route \
        d0-final d0-gds

# D0 is built from B0's RTL exactly, as make b0-rtl writes it.
D0_DESIGN       ?= build/b0/src/design.json
D0_BUILD        ?= build/d0/sched
D0_FLOW_CONFIG  ?= flow/config_d0.mk
D0_CTS_MAX_SKEW ?= 0.03
D0_CTS_MAX_SLEW ?= 0.15
D0_RTL_FILES     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(D0_DESIGN)"))["files"]))')

# The D0 configuration includes B0's and A0's, so a change of any of
# them redoes the D0 layout.
D0_FLOW_FILES = $(D0_FLOW_CONFIG) flow/config_d0.mk flow/config_b0.mk flow/config.mk $(wildcard flow/*.tcl flow/d0/*.tcl)

D0_MAKE = $(MAKE) --no-print-directory \
    BUILD=$(D0_BUILD) \
    FLOW_CONFIG=$(D0_FLOW_CONFIG) \
    FLOW_FILES='$(D0_FLOW_FILES)' \
    RTL_FILES='$(D0_RTL_FILES)' \
    CLOCK_MACROS=1 \
    CTS_MAX_SKEW=$(D0_CTS_MAX_SKEW) CTS_MAX_SLEW=$(D0_CTS_MAX_SLEW)

D0_RESULTS := $(D0_BUILD)/results/ihp-sg13g2/$(DESIGN)/base

# ====================================================================
# Layout stages
# ====================================================================
d0-synth: $(D0_DESIGN)
	$(D0_MAKE) synth

d0-floorplan d0-place d0-place-timing d0-cts d0-clock-report d0-grt d0-route d0-final d0-gds: d0-%: $(D0_DESIGN)
	$(D0_MAKE) $*

# ====================================================================
# Trial outline
# ====================================================================
# The trial keeps its own folder, so that its route stays beside D0's.
.PHONY: d0-trial-grt

d0-trial-grt: $(D0_DESIGN)
	$(MAKE) --no-print-directory d0-grt D0_BUILD=build/d0/trial D0_FLOW_CONFIG=flow/config_d0_trial.mk
