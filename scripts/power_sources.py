#!/usr/bin/env python3
# ====================================================================
# power_sources.py : supply feed points at the assumed TopMetal2 straps
# ====================================================================
"""Write the sign-off's power sources where the chip's TopMetal2 straps
cross the block's TopMetal1 straps.

The chip is assumed to run horizontal TopMetal2 straps of each net at a
pitch of 75.6 um, VDD from 18.9 um and VSS from 56.7 um above the die's
lower edge. Every crossing with a TopMetal1 stripe of the same net in the
DEF becomes one feed point.
"""

import os
import re
import sys

PITCH_UM = 75.6
FIRST_UM = {"VDD": 18.9, "VSS": 56.7}
LAYER = "TopMetal1"


def stripes(def_path):
    """{net: [(x, y_low, y_high)]} of the vertical TopMetal1 stripes, in um."""
    found = {net: [] for net in FIRST_UM}
    units = None
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            if net not in found or LAYER not in line or "STRIPE" not in line:
                continue
            match = re.search(rf"{LAYER}\s+\d+\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
            if not match:
                sys.exit(f"power_sources: unread stripe line: {line.strip()}")
            x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            low, high = sorted((int(y1), int(y2)))
            found[net].append((int(x1) / units, low / units, high / units))
    if units is None:
        sys.exit("power_sources: no UNITS line in the DEF")
    for net, items in found.items():
        if not items:
            sys.exit(f"power_sources: no {LAYER} stripe of {net} in the DEF")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources.py FINAL_DEF OUT_TOML")
    found = stripes(sys.argv[1])
    top = max(high for items in found.values() for _, _, high in items)
    lines = [
        "# ====================================================================",
        f"# {os.path.basename(sys.argv[2])} : feed points, written by scripts/power_sources.py",
        "# ====================================================================",
        "# Generated from the final DEF; do not edit by hand.",
        "[power]",
    ]
    for net, first in FIRST_UM.items():
        points = []
        y = first
        while y < top:
            for x, low, high in sorted(found[net]):
                if low <= y <= high:
                    points.append(f'["{LAYER}", {x:.3f}, {y:.3f}]')
            y += PITCH_UM
        if not points:
            sys.exit(f"power_sources: no crossing found for {net}")
        lines.append(f"sources.{net} = [")
        lines.extend(f"  {point}," for point in points)
        lines.append("]")
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power_sources: {sum(len(v) for v in found.values())} stripes, written {sys.argv[2]}")


if __name__ == "__main__":
    main()
