#!/usr/bin/env python3
# ====================================================================
# c0_design.py : design file of the C0 copy of B0's RTL
# ====================================================================
# Moves the source, bench and model paths of B0's design file to the C0
# copy, and gives it C0's core clock, constraints and layout
# configuration. The bench runs stay B0's (A1's).
#
#   c0_design.py B0_DESIGN B0_FOLDER C0_FOLDER OUTPUT

import json
import sys

source, old_folder, new_folder, output = sys.argv[1:5]
CORE_PERIOD_NS = 6.25

with open(source) as handle:
    design = json.load(handle)


def moved(path):
    if not path.startswith(old_folder + "/"):
        sys.exit(f"c0_design.py: {path} lies outside {old_folder}")
    return new_folder + path[len(old_folder):]


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(clocks) != 1:
    sys.exit(f"c0_design.py: {source} has no single clk_core")
clocks[0]["period_ns"] = CORE_PERIOD_NS
clocks[0]["target_ns"] = CORE_PERIOD_NS
design["flow"] = {"config": "flow/config_c0.mk", "sdc": ["constraints/sched_func_c0.sdc"]}

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
