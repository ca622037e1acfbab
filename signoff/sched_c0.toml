# ====================================================================
# sched_c0.toml : sign-off configuration of the C0 speed grade
# ====================================================================
# C0 runs clk_core at 6.25 ns (160 MHz) with A1's function and B0's
# power design. Its limits file holds A0's limits with the faster core
# clock and the power goal at the same energy per cycle as B0's.
include = ["signoff/sched_c0.limits.toml", "signoff/sched_power.toml", "signoff/sched_common.toml"]
design  = "build/c0/src/design.json"

[vars]
func_sdc = "constraints/sched_func_c0.sdc"

[files]
synth = "build/c0/sched/synth/sched.v"
def   = "build/c0/sched/final/sched.def"
gds   = "build/c0/sched/final/sched.gds"
