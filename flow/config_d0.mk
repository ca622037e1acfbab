# ====================================================================
# config_d0.mk : layout configuration of the D0 compact outline
# ====================================================================

# D0 is B0's design (A1's function, B0's clock gates, spare gates and
# clock tree scheme) at 140 MHz in an outline of at most 90 % of A0's
# die. It starts from B0's configuration and changes the outline, the
# pins, the placement density and what follows from them.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config_b0.mk

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
# Fixed after the trial route (runs/36_d0_trial.rst). Channels keep 17
# rows (64.26 um), since the trial's channels already ran over their
# horizontal capacity at that height, and the width is cut to stay
# within 90 % of A0's die: 1610.88 x 1247.40 um = 2,009,412 um2.
export DIE_AREA             = 0.00 0.00 1610.88 1247.40
export CORE_AREA            = 10.08 11.34 1600.80 1236.06
export SCHED_UTILIZATION    = 0.68

# The ingest strip keeps A0's width, so that the bank column keeps its
# place and nothing of the column is derived from the netlist.
export SCHED_WEST_STRIP     = 52.32

export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/d0/macros.tcl
export SCHED_EAST_CORRIDOR  = 14.40

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# D0's own pin table keeps A0's edges, layers and order. It is written
# by scripts/d0_pins.py from A0's pins and D0's floorplan, and placed at
# floorplan, ahead of the cells.
export IO_CONSTRAINTS       = $(FLOW_DIR)/d0/pins.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
# A0 placed at a density of six points over its utilization.
export PLACE_DENSITY        = 0.74

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# Spare flops farther than this from their gate move beside it before
# the tree is built. On D0's placement six of the 174 spare flops stood
# 39.7 to 46 um from their gates, and two of them, in the channel
# between the age and queue macros, kept the flops' skew at 0.102 ns.
# A reach of 20 um moved 83 flops and made the gated trees 0.3 ns later
# (runs/37_d0_layout.rst).
export PRE_CTS_TCL            = $(FLOW_DIR)/d0/clock_tree.tcl
export SCHED_SPARE_FLOP_REACH = 38

# The APB tap stands at the clk_apb pin, as in C0. At the centroid of its
# registers the APB flops reached 0.490 to 0.502 ns, over the 0.5 ns of
# the APB clock's insertion, and at the pin 0.439 to 0.451 ns (run 37).
export SCHED_APB_TAP_AT_PIN   = 1

# ------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------
# The drop analysis feeds D0's grid at its own crossings.
export SCHED_POWER_SOURCES  = $(ROOT_DIR)/signoff/sched_d0_power.toml
