# ====================================================================
# sched_d0.toml : sign-off configuration of the D0 compact outline
# ====================================================================
# D0 is B0's design in an outline of at most 90 % of A0's die. Its
# limits file holds A0's limits with that die goal and B0's power goal,
# and its feed points are those of its own outline.
include = ["signoff/sched_d0.limits.toml", "signoff/sched_d0_power.toml", "signoff/sched_common.toml"]
design  = "build/b0/src/design.json"

[vars]
func_sdc = "constraints/sched_func.sdc"

[files]
synth = "build/d0/sched/synth/sched.v"
def   = "build/d0/sched/final/sched.def"
gds   = "build/d0/sched/final/sched.gds"
