# ====================================================================
# sched_b0.toml : sign-off configuration of the B0 power revision
# ====================================================================
include = ["signoff/sched.limits.toml", "signoff/sched_power.toml", "signoff/sched_common.toml"]
design  = "build/b0/src/design.json"

[vars]
func_sdc = "constraints/sched_func.sdc"

[files]
synth = "build/b0/sched/synth/sched.v"
def   = "build/b0/sched/final/sched.def"
gds   = "build/b0/sched/final/sched.gds"

# ====================================================================
# Power
# ====================================================================
# Typical corner at the workload's activity, as for A0 and A1
[[goal]]
figure = "power_mw"
max    = 23.0
