# ====================================================================
# sched.toml : sign-off configuration of the A0 block
# ====================================================================
include = ["signoff/sched.limits.toml", "signoff/sched_power.toml", "signoff/sched_common.toml"]
design  = "design.json"

[vars]
func_sdc = "constraints/sched_func.sdc"

[files]
synth = "build/sched/synth/sched.v"
def   = "build/sched/final/sched.def"
gds   = "build/sched/final/sched.gds"
