#!/usr/bin/env python3
# ====================================================================
# a1_design.py : design file of a patched A1 copy
# ====================================================================

import json
import sys

source, folder, output = sys.argv[1:4]
changes = sys.argv[4:]

with open(source) as handle:
    design = json.load(handle)


def moved(path):
    top = path.split("/", 1)[0]
    return f"{folder}/{path}" if top in ("rtl", "tb", "model") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
# Each change names an A0 run and the run that takes its place, since
# the bench keeps at most 12 runs: "+test=regs::+test=regs +then=underrun"
for change in changes:
    old, new = change.split("::")
    plusargs = design["bench"]["plusargs"]
    if old not in plusargs:
        sys.exit(f"a1_design.py: no run {old!r} in {source}")
    plusargs[plusargs.index(old)] = new

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
