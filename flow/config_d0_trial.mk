# ====================================================================
# config_d0_trial.mk : D0 trial outline, before any tuning
# ====================================================================

# B0's configuration in an outline sized at 68 % by floorplan.tcl, with
# the IO placer's pins and A0's macro script, as first routed to measure
# demand by region (runs/36_d0_trial.rst).
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config_d0.mk

export DIE_AREA             =
export CORE_AREA            =
export IO_CONSTRAINTS       =
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
