# ====================================================================
# sched.toml : sign-off configuration of the A0 block
# ====================================================================
include = "signoff/sched.limits.toml"
design = "design.json"

[files]
synth = "build/sched/synth/sched.v"
def = "build/sched/final/sched.def"
gds = "build/sched/final/sched.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
