# ====================================================================
# config_b0_6250.mk : B0's layout with the C0 constraints
# ====================================================================
# B0's RTL and flow with clk_core at 6.25 ns, for the first timing of
# B0 at the C0 speed grade before any RTL change, and the base of C0's
# own configuration.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config_b0.mk

# clk_core at 6.25 ns, with the same derates, port budgets and modes
export SDC_FILE              = $(ROOT_DIR)/constraints/sched_func_c0.sdc
export SCHED_FUNC_SDC        = $(ROOT_DIR)/constraints/sched_func_c0.sdc
