# ====================================================================
# config_b0.mk : layout configuration of the B0 power revision
# ====================================================================

# B0 keeps A0's outline, pins, macro places, grid and modes, so it
# starts from A0's configuration and changes only what follows.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# The IO placer would move the pins after the cells, so they are placed
# at floorplan at A0's places, which the B0 make fragment writes.
export IO_CONSTRAINTS       = $(WORK_HOME)/a0_pins.tcl

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------
# Each cluster's two flops sit behind a spare clock gate of their own
# domain, disabled by a tie low and opened by scan_mode for shift. The
# gate counts in the 4 % spare share.
export SCHED_SPARE_GATES    = 1

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
