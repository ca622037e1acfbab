# ====================================================================
# sched_a1.toml : sign-off configuration of the A1 metal-only respin
# ====================================================================
include = ["signoff/sched.limits.toml", "signoff/sched_power.toml", "signoff/sched_common.toml"]
design  = "build/a1/a1/design.json"

[vars]
func_sdc = "constraints/sched_func.sdc"

[files]
synth = "build/a1/a1/synth/sched.v"
def   = "build/a1/final/sched.def"
gds   = "build/a1/final/sched.gds"

# ====================================================================
# Metal-only change
# ====================================================================
# A1 starts from the routed A0 layout and rewires spare cells only, so
# every cell, its place, the layers below Metal1, the clock tree, the
# pins and the outline stay as they are.
[frozen]
start  = "build/sched/final/sched.def"
keep   = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
reason = "A1 is a metal-only respin of the routed A0 layout: its two changes rewire spare cells that A0 placed."

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
